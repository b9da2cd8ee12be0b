// Unit testbench clocks

`timescale 1ns/1ps

module pcc_unit_clocks (
  output logic       clk_core,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase
);

  logic enable_div2;
  logic enable_div4;

  initial begin
    clk_core = 1'b0;
    phase = 2'd0;
    enable_div2 = 1'b0;
    enable_div4 = 1'b0;
  end

  // run the core clock at 6.45 ns
  always #3.225 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
  end

  // Latch the enables in the low phase, as the clock gates do, so that the
  // divided edges coincide with core edges.
  always @(negedge clk_core) begin
    enable_div2 <= phase[0];
    enable_div4 <= phase == 2'd3;
  end

  assign clk_div2 = clk_core & enable_div2;
  assign clk_div4 = clk_core & enable_div4;

endmodule
