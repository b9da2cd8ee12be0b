// Clock generator

module pcc_clkgen (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  // rst_n also clears advance and copy_instant at a clock edge
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        fe_strobe,
  input  logic [23:0] sample_index,
  output logic        clk_core_root,
  output logic        hclk_root,
  output logic        clk_div2,
  output logic        clk_div4,
  output logic [1:0]  phase,
  output logic        advance,
  output logic        running,
  output logic        resync_event,
  output logic [23:0] engine_sample,
  output logic        copy_instant,
  output logic        phase_west,
  output logic        phase_east
);

  localparam logic [23:0] SAMPLE_WRAP = 24'd12582912;
  localparam logic [23:0] SAMPLE_AHEAD = 24'd4;
  localparam logic [23:0] SAMPLE_LAST = 24'd12582911;

  logic       strobe_sample;
  logic       strobe_last;
  logic       strobe_primed;
  logic       strobe_armed;
  logic       strobe_change;
  logic [1:0] pause_left;
  logic       div2_enable;
  logic       div4_enable;
  logic [1:0] phase_step;
  logic [1:0] realign_pause;
  logic [1:0] phase_next;
  logic       advance_next;
  logic       running_next;
  logic [1:0] pause_next;
  logic       resync_next;
  logic [24:0] index_sum;
  logic [23:0] index_ahead;
  logic [1:0]  lead_in;

  // Root clock selection
  pcc_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core_root)
  );

  pcc_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (hclk_root)
  );

  // Sample the strobe
  // The strobe settles 6.7 to 10.3 ns after a sample edge, so strobe_sample is
  // timed with a two-cycle setup multicycle and the first edge as hold check.
  always_ff @(posedge clk_core_root or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_last <= 1'b0;
      strobe_primed <= 1'b0;
      strobe_armed <= 1'b0;
    end else begin
      strobe_sample <= fe_strobe;
      strobe_last <= strobe_sample;
      strobe_primed <= 1'b1;
      strobe_armed <= strobe_primed;
    end
  end

  assign strobe_change = strobe_armed && (strobe_sample != strobe_last);

  // Work out the next phase
  // A change seen in phase 2 is in step. Otherwise the counter is held for
  // the cycles that bring its next phase 3 to the cycle after the change.
  assign phase_step = advance ? phase + 2'd1 : phase;
  assign realign_pause = phase_step + 2'd1;

  always_comb begin
    running_next = running;
    phase_next = phase_step;
    advance_next = advance;
    pause_next = pause_left;
    resync_next = 1'b0;
    if (!running) begin
      advance_next = 1'b0;
      if (strobe_change) begin
        running_next = 1'b1;
        phase_next = 2'd3;
        advance_next = 1'b1;
      end
    end else if (strobe_change) begin
      if (realign_pause != 2'd0) begin
        advance_next = 1'b0;
        pause_next = realign_pause - 2'd1;
        resync_next = 1'b1;
      end else begin
        advance_next = 1'b1;
        pause_next = 2'd0;
      end
    end else if (!advance) begin
      if (pause_left == 2'd0) begin
        advance_next = 1'b1;
      end else begin
        pause_next = pause_left - 2'd1;
      end
    end
  end

  // Phase counter and gate enables
  // The stopped counter rests at phase 3, so the start is only the end of a
  // pause and the engines' slot counters never see the phase jump.
  always_ff @(posedge clk_core_root or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 2'd3;
      pause_left <= 2'd0;
      resync_event <= 1'b0;
      div2_enable <= 1'b0;
      div4_enable <= 1'b0;
      phase_west <= 1'b0;
      phase_east <= 1'b0;
    end else begin
      running <= running_next;
      phase <= phase_next;
      pause_left <= pause_next;
      resync_event <= resync_next;
      div2_enable <= advance_next && phase_next[0];
      div4_enable <= advance_next && (phase_next == 2'd3);
      phase_west <= advance_next && (phase_next == 2'd3);
      phase_east <= advance_next && (phase_next == 2'd3);
    end
  end

  // Advance and copy strobes
  // Both reach the table memories of the engines, so a core reset clears
  // them at a clock edge and never between two edges. The copy is high in
  // the phase 3 cycle that ends sample 127 of a window, which is also the
  // first counted cycle after a start, since the engine sample rests at
  // the last sample before 0.
  always_ff @(posedge clk_core_root) begin
    if (!rst_n) begin
      advance <= 1'b0;
      copy_instant <= 1'b0;
    end else begin
      advance <= advance_next;
      copy_instant <= advance_next && (phase_next == 2'd3) && (engine_sample[6:0] == 7'd127);
    end
  end

  // Divided clocks
  pcc_clock_gate u_div2_gate (
    .clk         (clk_core_root),
    .enable      (div2_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  pcc_clock_gate u_div4_gate (
    .clk         (clk_core_root),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  // Index of the sample the engines start
  // sample_index still holds n-1 at clk_div4 edge n, so four ahead is n+3.
  assign index_sum = {1'b0, sample_index} + {1'b0, SAMPLE_AHEAD};
  assign index_ahead = (index_sum >= {1'b0, SAMPLE_WRAP}) ? index_sum[23:0] - SAMPLE_WRAP : index_sum[23:0];

  // Count the engine sample through the start
  // The sample port holds its reset index up to the third clk_div4 edge,
  // so the first two edges give samples 1 and 2 from a count. Sample 0 has
  // no cycles of its own: the engines start their window 0 fingers at
  // sample 1, one step on.
  always_ff @(posedge clk_core_root or negedge rst_n) begin
    if (!rst_n) begin
      engine_sample <= SAMPLE_LAST;
      lead_in <= 2'd0;
    end else if (advance && (phase == 2'd3)) begin
      if (lead_in != 2'd2) begin
        engine_sample <= 24'(lead_in) + 24'd1;
        lead_in <= lead_in + 2'd1;
      end else begin
        engine_sample <= index_ahead;
      end
    end
  end

endmodule
