// Output recorder of one block
`timescale 1ns/1ps

module tb_ports_monitor #(
  parameter int MAX_SAMPLES = 1 << 16,
  parameter int MAX_RESULTS = 1 << 14,
  parameter real CORE_PERIOD = 6.45
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        phase_west,
  input  logic [11:0] res_i,
  input  logic [11:0] res_q,
  input  logic        res_valid,
  input  logic [15:0] dsp_i,
  input  logic [15:0] dsp_q,
  input  logic [3:0]  dsp_finger,
  input  logic [1:0]  dsp_tap,
  input  logic        dsp_valid
);

  string   name;
  bit      unknown_allowed;
  int      failures;
  longint  div4_edges;
  longint  sample;
  longint  shown;
  bit      phase_last;
  int      reset_cycles;

  logic [23:0] res_word [MAX_SAMPLES];
  realtime     edge_time [MAX_SAMPLES];

  int          result_count;
  longint      result_at [MAX_RESULTS];
  logic [3:0]  result_finger [MAX_RESULTS];
  logic [1:0]  result_tap [MAX_RESULTS];
  logic [31:0] result_value [MAX_RESULTS];

  initial begin
    name = "block";
    unknown_allowed = 0;
    failures = 0;
    div4_edges = 0;
    sample = -1;
    shown = -1;
    phase_last = 0;
    reset_cycles = 0;
    result_count = 0;
  end

  task automatic fail(string text);
    failures++;
    if (failures <= 10) $display("FAIL %0.1f ns %s: %s", $realtime, name, text);
  endtask

  // Forget the stream
  task automatic clear();
    div4_edges = 0;
    sample = -1;
    shown = -1;
    phase_last = 0;
    result_count = 0;
    for (int n = 0; n < MAX_SAMPLES; n++) res_word[n] = 'x;
  endtask

  // Record the outputs in the middle of each core cycle
  // A clk_div4 edge follows each core cycle with phase_west high. Sample n is
  // captured on edge n + 3 and its residual shown from edge n + 5.
  always @(negedge clk_core) begin
    bit edge_seen;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 1 && (res_valid !== 1'b0 || dsp_valid !== 1'b0))
        fail($sformatf("res_valid %b dsp_valid %b while rst_n is low", res_valid, dsp_valid));
      div4_edges = 0;
      sample = -1;
      shown = -1;
      phase_last = 0;
    end else begin
      reset_cycles = 0;
      edge_seen = phase_last;
      phase_last = (phase_west === 1'b1);
      if (edge_seen) begin
        div4_edges++;
        if (div4_edges >= 3 && div4_edges - 3 < MAX_SAMPLES) begin
          sample = div4_edges - 3;
          edge_time[sample] = $realtime - CORE_PERIOD / 2.0;
        end
        if (div4_edges - 5 == MAX_SAMPLES) fail("stream longer than the recorder holds");
        if (div4_edges >= 5 && div4_edges - 5 < MAX_SAMPLES) begin
          shown = div4_edges - 5;
          if (res_valid !== 1'b1 || (!unknown_allowed && $isunknown({res_q, res_i})))
            fail($sformatf("residual of sample %0d: res_valid %b, value %h", shown, res_valid, {res_q, res_i}));
          res_word[shown] = {res_q, res_i};
        end else if (div4_edges < 5 && res_valid !== 1'b0) begin
          fail($sformatf("res_valid %b at clk_div4 edge %0d", res_valid, div4_edges));
        end
      end

      // Look once in each clk_div2 cycle
      if (div4_edges >= 2 && (edge_seen || phase_last)) begin
        if (dsp_valid === 1'b1) begin
          if ($isunknown({dsp_finger, dsp_tap, dsp_q, dsp_i})) begin
            fail("despread result with unknown bits");
          end else if (result_count < MAX_RESULTS) begin
            result_at[result_count] = shown;
            result_finger[result_count] = dsp_finger;
            result_tap[result_count] = dsp_tap;
            result_value[result_count] = {dsp_q, dsp_i};
            result_count++;
          end
        end else if (dsp_valid !== 1'b0) begin
          fail("dsp_valid unknown");
        end
      end
    end
  end

endmodule
