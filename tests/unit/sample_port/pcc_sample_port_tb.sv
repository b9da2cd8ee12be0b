// Sample port testbench

`timescale 1ns/1ps

module pcc_sample_port_tb;

  logic        clk_core;
  logic        clk_div2;
  logic        clk_div4;
  logic [1:0]  phase;
  logic        rst_n;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [23:0] sample_index;
  logic        sample_valid;

  pcc_unit_clocks u_clocks (
    .clk_core (clk_core),
    .clk_div2 (clk_div2),
    .clk_div4 (clk_div4),
    .phase    (phase)
  );

  pcc_sample_port dut (
    .clk          (clk_div4),
    .rst_n        (rst_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_index (sample_index),
    .sample_valid (sample_valid)
  );

  int          errors = 0;
  int          checks = 0;
  int          corrupt = 0;
  logic [23:0] expected_index;
  logic [11:0] sent_i;
  logic [11:0] sent_q;

  function automatic logic [23:0] index_of(input int n);
    return {17'((n / 128) % 98304), 7'(n % 128)};
  endfunction

  task automatic check(input logic condition, input string what);
    checks++;
    assert (condition) else begin
      errors++;
      $error("%s at %0t", what, $time);
    end
  endtask

  // drive a new sample after each divided edge, as the front end does
  task automatic drive_sample();
    sent_i = 12'($urandom);
    sent_q = 12'($urandom);
    fe_i <= sent_i;
    fe_q <= sent_q;
  endtask

  // run samples from a reset release and check each capture
  task automatic run_samples(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_div4);
      #1;
      expected_index = index_of(n);
      if (corrupt != 0 && n == 200) begin
        expected_index = expected_index + 24'd1;
      end
      check(sample_valid == 1'b1, "sample_valid low after reset");
      check(sample_index == expected_index, $sformatf("sample_index %h, expected %h", sample_index, expected_index));
      check(sample_i == sent_i && sample_q == sent_q, "captured sample differs");
      drive_sample();
    end
  endtask

  // hold reset and check the reset values
  task automatic hold_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk_div4);
      #1;
      check(sample_index == {17'd98303, 7'd127}, "sample_index not -1 in reset");
      check(sample_valid == 1'b0, "sample_valid high in reset");
      check(sample_i == 12'd0 && sample_q == 12'd0, "sample not cleared in reset");
    end
    drive_sample();
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    rst_n = 1'b0;
    fe_i = 12'd0;
    fe_q = 12'd0;
    $display("sample port: first reset");
    hold_reset(3);
    $display("sample port: 300 samples");
    run_samples(300);
    $display("sample port: reset in mid-run");
    @(negedge clk_core);
    hold_reset(2);
    run_samples(140);
    $display("sample port: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
