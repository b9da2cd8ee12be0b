// Reset synchronizer testbench

`timescale 1ns/1ps

module tb_reset;

  logic clk_core = 1'b0;
  logic clk_div4 = 1'b0;
  logic hclk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n;
  logic hresetn;
  logic core_rst_n;
  logic div_rst_n;
  logic hclk_rst_n;
  logic hclk_address_rst_n;

  bit div_running = 1'b0;
  int errors = 0;
  bit wrong_expectation = 1'b0;

  pcc_reset u_reset (
    .clk_core_root      (clk_core),
    .clk_div4           (clk_div4),
    .hclk_root          (hclk),
    .scan_mode          (scan_mode),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .div_rst_n          (div_rst_n),
    .div_running        (),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_address_rst_n (hclk_address_rst_n)
  );

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %t: %s", $realtime, text);
  endtask

  // Drive the clocks
  // clk_div4 is a pulse every fourth core cycle, only once started.
  always #3.225 clk_core = ~clk_core;
  always #9.87 hclk = ~hclk;
  int core_count = 0;
  always @(posedge clk_core) begin
    core_count++;
    if (div_running && (core_count % 4 == 0)) begin
      clk_div4 <= 1'b1;
    end
  end
  always @(negedge clk_core) begin
    clk_div4 <= 1'b0;
  end

  // Count edges until a reset output rises
  task automatic count_release(input string label, ref logic clk, ref logic out, input int expected);
    automatic int edges = 0;
    while (out !== 1'b1) begin
      @(posedge clk);
      #0.5;
      edges++;
      if (edges > 20) begin
        fail({label, ": never released"});
        return;
      end
    end
    if (edges != expected + (wrong_expectation ? 1 : 0)) begin
      fail($sformatf("%s: released after %0d edges, expected %0d", label, edges, expected));
    end else begin
      $display("%s: released after %0d edges", label, edges);
    end
  endtask

  // Check that every output is low at once
  task automatic check_asserted(input string label, input logic core, input logic div, input logic hclk_side, input logic address);
    #0.1;
    if ({core_rst_n, div_rst_n, hclk_rst_n, hclk_address_rst_n} !== {core, div, hclk_side, address}) begin
      fail($sformatf("%s: outputs %b, expected %b", label, {core_rst_n, div_rst_n, hclk_rst_n, hclk_address_rst_n}, {core, div, hclk_side, address}));
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end

    // Assert with an edge so that four-state flops without a clock see it
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    $display("reset: release order");
    #40;
    check_asserted("both low", 1'b0, 1'b0, 1'b0, 1'b0);
    @(negedge clk_core);
    rst_n = 1'b1;
    fork
      count_release("core_rst_n", clk_core, core_rst_n, 2);
    join
    repeat (20) @(posedge clk_core);
    if (div_rst_n !== 1'b0) fail("div_rst_n released with clk_div4 stopped");
    div_running = 1'b1;
    count_release("div_rst_n", clk_div4, div_rst_n, 2);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    check_asserted("hresetn released", 1'b1, 1'b1, 1'b0, 1'b1);
    count_release("hclk_rst_n", hclk, hclk_rst_n, 2);

    $display("reset: each reset alone");
    #1.3;
    rst_n = 1'b0;
    check_asserted("rst_n alone", 1'b0, 1'b0, 1'b1, 1'b1);
    repeat (16) @(posedge clk_core);
    #2.0;
    rst_n = 1'b1;
    count_release("core_rst_n again", clk_core, core_rst_n, 2);
    count_release("div_rst_n again", clk_div4, div_rst_n, 2);
    #2.7;
    hresetn = 1'b0;
    check_asserted("hresetn alone", 1'b1, 1'b1, 1'b0, 1'b0);
    repeat (8) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    check_asserted("hresetn released again", 1'b1, 1'b1, 1'b0, 1'b1);
    count_release("hclk_rst_n again", hclk, hclk_rst_n, 2);

    $display("reset: scan bypass");
    scan_mode = 1'b1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    check_asserted("shift with both low", 1'b0, 1'b0, 1'b0, 1'b0);
    div_running = 1'b0;
    #13.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    check_asserted("shift with both high", 1'b1, 1'b1, 1'b1, 1'b1);
    repeat (10) begin
      @(posedge clk_core);
      #0.5;
      if ({core_rst_n, div_rst_n, hclk_rst_n} !== 3'b111) begin
        fail("a domain reset moved while shifting");
      end
    end
    scan_mode = 1'b0;
    check_asserted("back in func", 1'b1, 1'b0, 1'b1, 1'b1);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("reset: %0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("reset: watchdog");
    $finish;
  end

endmodule
