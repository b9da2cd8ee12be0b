// Subtractor testbench

`timescale 1ns/1ps

module pcc_subtractor_tb;

  localparam int SAMPLES = 600;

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
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [11:0] residual_i;
  logic [11:0] residual_q;
  logic [23:0] residual_index;
  logic        residual_valid;
  logic [11:0] res_i;
  logic [11:0] res_q;
  logic        res_valid;

  pcc_unit_clocks u_clocks (
    .clk_core (clk_core),
    .clk_div2 (clk_div2),
    .clk_div4 (clk_div4),
    .phase    (phase)
  );

  pcc_sample_port u_sample_port (
    .clk          (clk_div4),
    .rst_n        (rst_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_index (sample_index),
    .sample_valid (sample_valid)
  );

  pcc_subtractor dut (
    .clk            (clk_div4),
    .rst_n          (rst_n),
    .running        (rst_n),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_index   (sample_index),
    .sample_valid   (sample_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .residual_index (residual_index),
    .residual_valid (residual_valid),
    .res_i          (res_i),
    .res_q          (res_q),
    .res_valid      (res_valid)
  );

  logic [87:0] vectors [SAMPLES];
  string       folder;
  int          errors = 0;
  int          checks = 0;
  int          corrupt = 0;
  bit          running = 0;

  function automatic int sample_number(input logic [23:0] index);
    return int'(index[23:7]) * 128 + int'(index[6:0]);
  endfunction

  task automatic check(input logic condition, input string what);
    checks++;
    assert (condition) else begin
      errors++;
      $error("%s at %0t", what, $time);
    end
  endtask

  // front end: the sample of period n is presented during period n - 1
  int presented = 0;

  always @(posedge clk_div4) begin
    if (running) begin
      presented = presented + 1;
    end else begin
      presented = 0;
    end
    if (presented < SAMPLES) begin
      fe_i <= vectors[presented][87:76];
      fe_q <= vectors[presented][75:64];
    end
  end

  // replica sum: load replica(n) at the end of phase 0 of period n, and
  // hold a value unrelated to the sample before then
  always @(posedge clk_core) begin
    int n;
    n = sample_number(sample_index);
    if (phase == 2'd0 && sample_valid && n < SAMPLES) begin
      sum_i <= vectors[n][61:44];
      sum_q <= vectors[n][41:24];
    end else if (phase == 2'd0) begin
      sum_i <= 18'h1ffff;
      sum_q <= 18'h20000;
    end
  end

  // check the residual one edge after the capture and the port one more
  task automatic check_edge(input int k);
    logic [11:0] expected_i;
    logic [11:0] expected_q;
    check(residual_valid == (k >= 1), "residual_valid");
    check(res_valid == (k >= 2), "res_valid");
    if (k >= 1 && k <= SAMPLES) begin
      expected_i = vectors[k - 1][23:12];
      expected_q = vectors[k - 1][11:0];
      if (corrupt != 0 && k == 300) begin
        expected_q = ~expected_q;
      end
      check(residual_i == expected_i && residual_q == expected_q,
            $sformatf("residual of sample %0d is %h %h, expected %h %h", k - 1, residual_i, residual_q, expected_i, expected_q));
      check(sample_number(residual_index) == k - 1, "residual_index");
    end
    if (k >= 2 && k <= SAMPLES + 1) begin
      check(res_i == vectors[k - 2][23:12] && res_q == vectors[k - 2][11:0],
            $sformatf("res of sample %0d", k - 2));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors");
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/subtractor.hex"}, vectors);
    rst_n = 1'b0;
    fe_i = 12'd0;
    fe_q = 12'd0;
    sum_i = 18'd0;
    sum_q = 18'd0;
    repeat (3) @(posedge clk_div4);
    #1;
    check(res_valid == 1'b0 && residual_valid == 1'b0, "valid in reset");
    rst_n = 1'b1;
    running = 1;
    $display("subtractor: %0d samples", SAMPLES);
    for (int k = 0; k < SAMPLES + 2; k++) begin
      @(posedge clk_div4);
      #1;
      check_edge(k);
    end

    // reset in mid-run
    $display("subtractor: reset in mid-run");
    running = 0;
    rst_n = 1'b0;
    #1;
    check(res_valid == 1'b0 && residual_valid == 1'b0, "valid in reset");
    @(posedge clk_div4);
    #1;
    rst_n = 1'b1;
    running = 1;
    for (int k = 0; k < 100; k++) begin
      @(posedge clk_div4);
      #1;
      check_edge(k);
    end
    $display("subtractor: %0d checks, %0d errors", checks, errors);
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
