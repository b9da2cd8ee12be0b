// Top-level smoke testbench

`timescale 1ns/1ps

module tb_top;

  localparam real CORE_PERIOD = 6.45;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_strobe = 1'b0;
  logic        mod_i = 1'b0;
  logic        mod_q = 1'b0;
  logic        mod_valid = 1'b0;
  logic        phase_west;
  logic        phase_east;
  logic [11:0] res_i;
  logic [11:0] res_q;
  logic        res_valid;
  logic [15:0] dsp_i;
  logic [15:0] dsp_q;
  logic [3:0]  dsp_finger;
  logic [1:0]  dsp_tap;
  logic        dsp_valid;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  int errors = 0;
  bit wrong_expectation = 1'b0;

  assign hready = hreadyout;

  pcc dut (.*);

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %t: %s", $realtime, text);
  endtask

  // Drive the clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #10.15 hclk = ~hclk;
  always #20.0 scan_clk = ~scan_clk;

  function automatic int core_edge();
    return $rtoi(($realtime - CORE_PERIOD / 2.0) / CORE_PERIOD + 0.5);
  endfunction

  // Model the front end
  // Each sample edge launches a new sample and toggles the strobe after it.
  bit fe_enabled = 1'b0;
  int fe_countdown = 4;
  int fe_stretch = 0;
  logic [23:0] launched [int];

  always @(posedge clk_core) begin
    fe_countdown--;
    if (fe_countdown == 0) begin
      automatic int here = core_edge();
      automatic logic [23:0] value = 24'($urandom);
      fe_countdown = 4 + fe_stretch;
      fe_stretch = 0;
      launched[here] = value;
      fork
        begin
          #1.5;
          {fe_i, fe_q} = value;
          #6.5;
          if (fe_enabled) begin
            fe_strobe = ~fe_strobe;
          end
        end
      join_none
    end
  end

  // Check the residual stream
  // With every finger off the residual is the captured sample itself.
  int div4_edges [$];
  int next_launch = -1;
  int residuals = 0;
  int checking = 0;

  always @(posedge dut.clk_div4) begin
    div4_edges.push_back(core_edge());
  end

  function automatic int launch_after(input int edge_index);
    for (int k = edge_index + 1; k < edge_index + 12; k++) begin
      if (launched.exists(k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  always @(posedge dut.clk_div4) begin
    #1.0;
    if (!rst_n && res_valid) begin
      fail("res_valid high during rst_n");
    end
    if (res_valid && checking) begin
      if (next_launch < 0) begin
        next_launch = div4_edges[div4_edges.size() - 1] - 20 + 8 + (wrong_expectation ? 4 : 0);
      end
      if (!launched.exists(next_launch)) begin
        fail($sformatf("no sample launched at core edge %0d", next_launch));
      end else if ({res_i, res_q} !== launched[next_launch]) begin
        fail($sformatf("residual %h, expected the sample %h launched at core edge %0d", {res_i, res_q}, launched[next_launch], next_launch));
      end
      residuals++;
      next_launch = launch_after(next_launch);
    end
    if (dsp_valid) begin
      fail("dsp_valid with every far finger off");
    end
  end

  // Check the phase outputs
  logic phase_before;
  always @(negedge clk_core) begin
    phase_before <= phase_west;
    if (phase_west !== phase_east) begin
      fail("phase_west and phase_east differ");
    end
  end
  always @(posedge clk_core) begin
    #1.0;
    if (rst_n && (dut.clk_div4 === 1'b1) !== (phase_before === 1'b1)) begin
      fail("phase_west does not mark the clk_div4 edge");
    end
  end

  // Run single AHB transfers
  task automatic ahb(input bit write, input int address, input logic [31:0] data, output logic error, output logic [31:0] rdata);
    automatic int cycles = 0;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 14'(address);
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hreadyout && cycles < 400);
    if (cycles >= 400) fail("AHB transfer hung");
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected);
    automatic logic error;
    automatic logic [31:0] rdata;
    ahb(1'b0, address, 32'd0, error, rdata);
    if (error || rdata !== expected) begin
      fail($sformatf("read %h gave %h (error %b), expected %h", address, rdata, error, expected));
    end
  endtask

  task automatic expect_write(input int address, input logic [31:0] data, input logic error_expected);
    automatic logic error;
    automatic logic [31:0] rdata;
    ahb(1'b1, address, data, error, rdata);
    if (error !== error_expected) begin
      fail($sformatf("write %h ended with error %b, expected %b", address, error, error_expected));
    end
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    rst_n = 1'b1;
    checking = 1;

    $display("top: table access before the first strobe");
    repeat (40) @(posedge clk_core);
    expect_write('h2608, 32'hA1B2_C3D4, 1'b0);
    expect_read('h2608, 32'hA1B2_C3D4);
    expect_read('h00C, 32'h0000_0000);
    fe_enabled = 1'b1;

    $display("top: start and registers");
    repeat (40) @(posedge clk_core);
    expect_read('h000, 32'h5043_4308);
    expect_read('h00C, 32'h0000_0002);
    expect_write('h010, 32'hCAFE_F00D, 1'b0);
    expect_read('h010, 32'hCAFE_F00D);
    expect_write('h2008, 32'h1122_3344, 1'b0);
    expect_write('h200C, 32'h5566_7788, 1'b0);
    expect_read('h2008, 32'h1122_3344);
    expect_read('h200C, 32'h5566_7788);
    expect_write('h2C00, 32'h0, 1'b1);
    expect_write('h0104, 32'd131072, 1'b0);
    expect_read('h0104, 32'd131072);
    expect_write('h0104, 32'd5, 1'b1);
    expect_write('h0008, 32'h0000_0000, 1'b0);
    repeat (200) @(posedge clk_core);
    if (residuals < 20) fail("residual stream did not start");

    $display("top: re-phase by one core cycle");
    fe_stretch = 1;
    repeat (100) @(posedge clk_core);
    expect_read('h00C, 32'h0000_0003);
    expect_write('h00C, 32'h0000_0001, 1'b0);
    expect_read('h00C, 32'h0000_0002);

    $display("top: rst_n alone");
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #1.0;
    rst_n = 1'b1;
    next_launch = -1;
    repeat (100) @(posedge clk_core);
    expect_read('h010, 32'h0000_0000);
    expect_read('h2008, 32'h1122_3344);
    expect_read('h2608, 32'hA1B2_C3D4);
    repeat (100) @(posedge clk_core);

    if (scan_out !== 16'd0) fail("scan_out not tied low");
    if (errors == 0 && residuals > 60) begin
      $display("top: %0d residuals matched", residuals);
      $display("TEST PASS");
    end else begin
      $error("top: %0d errors, %0d residuals", errors, residuals);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $error("top: watchdog");
    $finish;
  end

endmodule
