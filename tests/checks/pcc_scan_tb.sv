// Scan shift bench

`timescale 1ns/1ps

module pcc_scan_tb;

  localparam int CHAINS = 16;
  localparam int WALK = 2 * CHAINS * CHAINS;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire        phase_west, phase_east, res_valid, dsp_valid, hreadyout, hresp;
  wire [11:0] res_i, res_q;
  wire [15:0] dsp_i, dsp_q;
  wire [3:0]  dsp_finger;
  wire [1:0]  dsp_tap;
  wire [31:0] hrdata;

  // Shift mode: scan_clk only, resets from the pins and held inactive
  pcc dut (
    .clk_core   (1'b0),
    .hclk       (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'b1),
    .hresetn    (1'b1),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fe_i       (12'd0),
    .fe_q       (12'd0),
    .fe_strobe  (1'b0),
    .mod_i      (1'b0),
    .mod_q      (1'b0),
    .mod_valid  (1'b0),
    .phase_west (phase_west),
    .phase_east (phase_east),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_valid  (res_valid),
    .dsp_i      (dsp_i),
    .dsp_q      (dsp_q),
    .dsp_finger (dsp_finger),
    .dsp_tap    (dsp_tap),
    .dsp_valid  (dsp_valid),
    .hsel       (1'b0),
    .haddr      (14'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  int expected [CHAINS];
  int longest;
  int pattern_length;
  int cycles;
  bit pattern  [CHAINS][];
  logic observed [CHAINS][];

  // Match the pattern at every delay and return the first that fits
  function automatic int found_length(int chain);
    for (int delay = 1; delay + pattern_length <= cycles; delay++) begin
      bit fits = 1'b1;
      for (int k = 0; k < pattern_length && fits; k++)
        if (observed[chain][delay + k] !== logic'(pattern[chain][k])) fits = 1'b0;
      if (fits) return delay;
    end
    return -1;
  endfunction

  // Count the bits that differ at the expected delay
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int k = 0; k < pattern_length; k++)
      if (delay + k >= cycles || observed[chain][delay + k] !== logic'(pattern[chain][k])) count++;
    return count;
  endfunction

  initial begin
    int seed;
    int failures;
    int length;
    int ones, zeros, unknowns;

    // Read the lengths that the layout's chains have
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected[chain])) begin
        $display("scan check: no length given for chain %0d", chain);
        $display("scan check: FAIL");
        $fatal(1);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    $timeformat(-9, 0, " ns", 0);
    if (longest < 1 || longest > MAX_LENGTH) begin
      $display("scan check: longest chain %0d is out of range", longest);
      $display("scan check: FAIL");
      $fatal(1);
    end

    // Build each chain's pattern: walking one, walking zero, then random bits
    // Each chain walks from its own offset, so swapped outputs differ too.
    pattern_length = 2 * WALK + longest + 64;
    cycles = pattern_length + longest + 64;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      observed[chain] = new[cycles];
      for (int k = 0; k < WALK; k++) begin
        pattern[chain][k] = ((k + chain) % (CHAINS + 1)) == 0;
        pattern[chain][WALK + k] = ((k + chain) % (CHAINS + 1)) != 0;
      end
      for (int k = 2 * WALK; k < pattern_length; k++) pattern[chain][k] = $urandom_range(1);
    end
    $display("scan check: %0d chains, longest %0d, pattern of %0d bits, %0d shift cycles, seed %0d",
             CHAINS, longest, pattern_length, cycles, seed);

    // Shift: sample scan_out and drive scan_in in each low phase
    // The bit seen before rising edge n left scan_in before edge n - length.
    #(PERIOD / 4);
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        scan_in[chain] = n < pattern_length ? pattern[chain][n] : 1'b0;
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 4);
      if (n % 1000 == 0) $display("scan check: cycle %0d of %0d at %t", n, cycles, $realtime);
    end

    // Show the start state that the chains shifted out before the pattern
    ones = 0;
    zeros = 0;
    unknowns = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int n = 0; n < expected[chain]; n++)
        case (observed[chain][n])
          1'b1: ones++;
          1'b0: zeros++;
          default: unknowns++;
        endcase
    $display("scan check: start state shifted out: %0d ones, %0d zeros, %0d unknown", ones, zeros, unknowns);

    // Compare each chain's delay with its length in the layout
    failures = 0;
    if (unknowns) begin
      failures++;
      $display("scan check: the start state was not random");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = found_length(chain);
      if (length == expected[chain]) begin
        $display("scan check: chain %2d passes, %0d flops", chain, length);
      end else begin
        failures++;
        $display("scan check: chain %2d FAILS, pattern found after %0d cycles, layout has %0d flops, %0d bits differ at that delay",
                 chain, length, expected[chain], mismatches(chain, expected[chain]));
      end
    end

    if (failures) begin
      $display("scan check: FAIL, %0d problems", failures);
      $fatal(1);
    end
    $display("scan check: PASS, all %0d chains shift through their layout length", CHAINS);
    $finish;
  end

endmodule
