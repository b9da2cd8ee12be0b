// Extra port bench of resets, finger state and far results
`timescale 1ns/1ps

module pcc_extra_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int MAX_SAMPLES = 1 << 13;
  localparam int MAX_RESULTS = 1 << 12;
  localparam int MAX_WINDOWS = MAX_SAMPLES / 128;

  // Name the registers
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] COMMIT = 14'h0008;
  localparam logic [13:0] OWN_CODE = 14'h0010;
  localparam logic [13:0] FAR_CODE = 14'h0014;
  localparam logic [13:0] LOOP_A = 14'h0018;
  localparam logic [13:0] LOOP_B = 14'h001C;
  localparam int F_CTRL = 0;
  localparam int F_DELAY = 1;
  localparam int F_GAIN = 2;
  localparam int F_FREQ = 3;
  localparam int F_PHASE = 4;
  localparam int F_RATE = 5;
  localparam int F_GAIN_NOW = 6;
  localparam int F_CODE_NOW = 7;
  localparam int FAR_CTRL = 0;
  localparam int FAR_DELAY = 1;

  // Name the master's results
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // Pick the settings
  localparam int DELAY_MIN = 131072;
  localparam longint CODE_SPAN = 201326592;
  localparam logic [31:0] OWN_CODE_VALUE = 32'h6B1C_3E95;
  localparam logic [31:0] FAR_CODE_VALUE = 32'h2D74_B9C1;

  // Declare clocks and resets
  logic   clk_core;
  logic   hclk;
  logic   scan_clk;
  logic   rst_n;
  logic   hresetn;
  longint cycle;
  real    period_ns;
  real    hclk_offset;

  // Declare the ports
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        fe_strobe;
  logic        mod_i;
  logic        mod_q;
  logic        mod_valid;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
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
  logic        hsel;
  logic [13:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  pcc dut (
    .clk_core (clk_core), .hclk (hclk), .scan_clk (scan_clk), .rst_n (rst_n), .hresetn (hresetn),
    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .fe_i (fe_i), .fe_q (fe_q), .fe_strobe (fe_strobe), .mod_i (mod_i), .mod_q (mod_q), .mod_valid (mod_valid),
    .phase_west (phase_west), .phase_east (phase_east),
    .res_i (res_i), .res_q (res_q), .res_valid (res_valid),
    .dsp_i (dsp_i), .dsp_q (dsp_q), .dsp_finger (dsp_finger), .dsp_tap (dsp_tap), .dsp_valid (dsp_valid),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize),
    .hwdata (hwdata), .hready (hreadyout), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp)
  );

  pcc_tb_front_end #(.MAX_SAMPLES(MAX_SAMPLES)) front_end (
    .clk_core  (clk_core),
    .cycle     (cycle),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .fe_strobe (fe_strobe),
    .mod_i     (mod_i),
    .mod_q     (mod_q),
    .mod_valid (mod_valid)
  );

  pcc_tb_ahb master (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans),
    .hwrite (hwrite), .hsize (hsize), .hwdata (hwdata), .hrdata (hrdata),
    .hreadyout (hreadyout), .hresp (hresp)
  );

  // Keep the run state
  string       test;
  int unsigned seed;
  int unsigned random_state;
  int          fingers;
  int          failures;
  int          checks;
  real         timeout_us;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= 30) $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test, text);
  endtask

  task automatic check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endtask

  task automatic finish_run();
    int total;
    total = failures + monitor_failures + master.failures;
    $display("%s: %0d checks, %0d failed, ended at %0.1f us", test, checks, total, $realtime / 1000.0);
    if (checks == 0) begin
      $display("BENCH FAIL %s: no check was made", test);
      $fatal(1, "%s made no check", test);
    end else if (total != 0) begin
      $display("BENCH FAIL %s: %0d checks failed", test, total);
      $fatal(1, "%s failed", test);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Drive the clocks
  initial begin
    clk_core = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    front_end.period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(negedge clk_core) cycle <= cycle + 1;

  initial begin
    hclk = 0;
    if (!$value$plusargs("hclk_offset_ns=%f", hclk_offset)) hclk_offset = 1.7;
    #(hclk_offset);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Record the outputs in the middle of each core cycle
  // A clk_div4 edge follows each core cycle with phase_west high. Sample n
  // is captured on edge n + 3 and its residual shown from edge n + 5.
  longint      div4_edges;
  longint      sample;
  longint      shown;
  bit          phase_last;
  int          reset_cycles;
  int          monitor_failures;
  logic [23:0] res_word [MAX_SAMPLES];
  int          result_count;
  longint      result_edge [MAX_RESULTS];
  logic [3:0]  result_finger [MAX_RESULTS];
  logic [1:0]  result_tap [MAX_RESULTS];
  logic [31:0] result_value [MAX_RESULTS];

  initial begin
    monitor_failures = 0;
    reset_cycles = 0;
    clear_stream();
  end

  task automatic monitor_fail(string text);
    monitor_failures++;
    if (monitor_failures <= 10) $display("BENCH FAIL %0.1f ns %s: ports: %s", $realtime, test, text);
  endtask

  task automatic clear_stream();
    div4_edges = 0;
    sample = -1;
    shown = -1;
    phase_last = 0;
    result_count = 0;
    for (int n = 0; n < MAX_SAMPLES; n++) res_word[n] = 'x;
  endtask

  always @(negedge clk_core) begin
    bit edge_seen;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 1 && (res_valid !== 1'b0 || dsp_valid !== 1'b0 || phase_west !== 1'b0))
        monitor_fail($sformatf("res_valid %b dsp_valid %b phase_west %b while rst_n is low", res_valid, dsp_valid, phase_west));
      div4_edges = 0;
      sample = -1;
      shown = -1;
      phase_last = 0;
    end else begin
      reset_cycles = 0;
      edge_seen = phase_last;
      phase_last = (phase_west === 1'b1);
      if (phase_east !== phase_west) monitor_fail("phase_east differs from phase_west");
      if (edge_seen) begin
        div4_edges++;
        if (div4_edges >= 3 && div4_edges - 3 < MAX_SAMPLES) sample = div4_edges - 3;
        if (div4_edges >= 5 && div4_edges - 5 < MAX_SAMPLES) begin
          shown = div4_edges - 5;
          if (res_valid !== 1'b1 || $isunknown({res_q, res_i}))
            monitor_fail($sformatf("residual of sample %0d: res_valid %b, value %h", shown, res_valid, {res_q, res_i}));
          res_word[shown] = {res_q, res_i};
        end else if (div4_edges < 5 && res_valid !== 1'b0) begin
          monitor_fail($sformatf("res_valid %b at clk_div4 edge %0d", res_valid, div4_edges));
        end
      end

      // Look once in each clk_div2 cycle
      if (div4_edges >= 2 && (edge_seen || phase_last)) begin
        if (dsp_valid === 1'b1) begin
          if ($isunknown({dsp_finger, dsp_tap, dsp_q, dsp_i})) begin
            monitor_fail("despread result with unknown bits");
          end else if (result_count < MAX_RESULTS) begin
            result_edge[result_count] = div4_edges;
            result_finger[result_count] = dsp_finger;
            result_tap[result_count] = dsp_tap;
            result_value[result_count] = {dsp_q, dsp_i};
            result_count++;
          end
        end else if (dsp_valid !== 1'b0) begin
          monitor_fail("dsp_valid unknown");
        end
      end
    end
  end

  task automatic wait_sample(longint n);
    while (sample < n) @(posedge hclk);
  endtask

  task automatic wait_shown(longint n);
    while (shown < n) @(posedge hclk);
  endtask

  // Wait for the next sample at a window position
  task automatic wait_position(int position);
    longint target;
    target = sample - (sample % 128) + position;
    if (target <= sample) target += 128;
    wait_sample(target);
  endtask

  // Resets
  // Both resets release on an hclk edge, since the slave needs hresetn to
  // rise synchronously.
  task automatic both_resets();
    front_end.stop();
    @(posedge hclk);
    #(1.0);
    rst_n = 0;
    hresetn = 0;
    wait_core(20);
    @(posedge hclk);
    #(1.0);
    hresetn = 1;
    rst_n = 1;
    clear_stream();
    wait_core(40);
  endtask

  task automatic core_reset();
    front_end.stop();
    wait_core(2);
    #(1.3);
    rst_n = 0;
    wait_core(20);
    #(2.1);
    rst_n = 1;
    clear_stream();
    wait_core(40);
  endtask

  // Register access
  function automatic logic [13:0] finger_reg(int f, int k);
    return 14'(32'h0100 + 32'h20 * f + 4 * k);
  endfunction

  function automatic logic [13:0] far_reg(int m, int k);
    return 14'(32'h0400 + 32'h10 * m + 4 * k);
  endfunction

  function automatic logic [13:0] table_addr(int e, int t, int r, int h);
    return 14'(32'h2000 + 32'h200 * (3 * e + t) + 8 * r + 4 * h);
  endfunction

  task automatic write(logic [13:0] addr, logic [31:0] data, string what);
    int result;
    master.write(addr, data, result);
    checks++;
    if (result != OKAY)
      fail($sformatf("%s: write 0x%08h to 0x%04h ended %s", what, data, addr, master.result_name(result)));
  endtask

  task automatic read(logic [13:0] addr, output logic [31:0] data, output longint first, output longint last);
    int result;
    first = sample;
    master.read(addr, data, result);
    last = sample;
    checks++;
    if (result != OKAY) fail($sformatf("read of 0x%04h ended %s", addr, master.result_name(result)));
  endtask

  task automatic read_id();
    logic [31:0] data;
    longint first;
    longint last;
    read(ID, data, first, last);
    fingers = data[7:0];
    check(data[31:8] === 24'h504343 && (fingers == 4 || fingers == 8 || fingers == 12),
          $sformatf("ID reads 0x%08h, expected 0x504343 with FINGERS 4, 8 or 12", data));
    if (fingers != 4 && fingers != 8 && fingers != 12) fingers = 4;
    $display("ID 0x%08h, FINGERS %0d", data, fingers);
  endtask

  // Draw small samples so that no residual saturates
  task automatic make_stream(int unsigned stream_seed);
    int unsigned state;
    front_end.make_random(stream_seed, MAX_SAMPLES);
    state = stream_seed * 32'h9E37_79B9 + 1;
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      logic [11:0] value [2];
      for (int k = 0; k < 2; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        value[k] = 12'(int'(state % 1201) - 600);
      end
      front_end.fe_word[n] = {value[1], value[0]};
    end
  endtask

  function automatic logic [23:0] sample_word(longint n);
    return front_end.fe_word[n];
  endfunction

  // Give each row one dominant tap, so that every replica is far from zero
  function automatic logic [63:0] table_word(int t, int r);
    int unsigned state;
    logic [63:0] word;
    int tap;
    state = 32'h9E37_79B9 * (64 * t + r + 1) + 32'h7F4A_7C15;
    for (int k = 0; k < 4; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
    end
    tap = 90 + int'(state % 31);
    if (state[31]) tap = -tap;
    word[7:0] = 8'(tap);
    for (int k = 1; k < 8; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[8 * k +: 8] = 8'(int'(state % 13) - 6);
    end
    return word;
  endfunction

  // Load only the rows that a finger at rate 0 meets
  // The code phase steps by 16/64 chip per sample, so a delay that is a
  // multiple of 16 reads rows 0, 16, 32 and 48 alone.
  task automatic load_rows(int engine);
    for (int t = 0; t < 3; t++)
      for (int r = 0; r < 64; r += 16)
        for (int h = 0; h < 2; h++)
          write(table_addr(engine, t, r, h), table_word(t, r)[32 * h +: 32], "table load");
  endtask

  // Own finger state against the specification
  // With loops off and rate 0 the code phase of a finger started at window
  // start n0 is (16 n - D) mod M at every later sample n, and the gain is
  // the start gain.
  function automatic longint code_at(longint n, int delay);
    longint value;
    value = (16 * n - delay) % CODE_SPAN;
    if (value < 0) value += CODE_SPAN;
    return value;
  endfunction

  // Judge a read only when it ended before the limit sample
  task automatic check_state_zero(int f, string what, longint limit = -1);
    logic [31:0] data;
    longint first;
    longint last;
    for (int k = F_GAIN_NOW; k <= F_CODE_NOW; k++) begin
      read(finger_reg(f, k), data, first, last);
      if (limit < 0 || last <= limit)
        check(data === 32'h0, $sformatf("%s: finger %0d %s reads 0x%08h in samples %0d to %0d, expected 0 before its start",
                                        what, f, k == F_GAIN_NOW ? "F_GAIN_NOW" : "F_CODE_NOW", data, first, last));
    end
  endtask

  task automatic check_state_running(int f, longint start, int delay, logic [31:0] gain_value, string what);
    logic [31:0] gain;
    logic [31:0] code;
    longint first;
    longint last;
    bit found;
    read(finger_reg(f, F_GAIN_NOW), gain, first, last);
    check(gain === gain_value, $sformatf("%s: finger %0d F_GAIN_NOW reads 0x%08h at sample %0d, expected the start gain 0x%08h",
                                         what, f, gain, last, gain_value));
    read(finger_reg(f, F_CODE_NOW), code, first, last);

    // Allow four samples either side of the read, which ends while sample
    // last + 1 is being received
    found = 0;
    for (longint n = first - 4; n <= last + 5; n++)
      if (n >= start && longint'(code) == code_at(n, delay)) found = 1;
    check(found, $sformatf("%s: finger %0d F_CODE_NOW reads %0d in samples %0d to %0d, expected (16 n - %0d) mod M, %0d to %0d, for a start at sample %0d",
                           what, f, code, first, last, delay, code_at(first - 4, delay), code_at(last + 5, delay), start));
  endtask

  task automatic own_finger(int f, int delay, logic [31:0] gain, bit enable);
    write(finger_reg(f, F_DELAY), delay, "own finger setup");
    write(finger_reg(f, F_GAIN), gain, "own finger setup");
    write(finger_reg(f, F_FREQ), 32'h0, "own finger setup");
    write(finger_reg(f, F_PHASE), 32'h0, "own finger setup");
    write(finger_reg(f, F_RATE), 32'h0, "own finger setup");
    write(finger_reg(f, F_CTRL), 32'(enable), "own finger setup");
  endtask

  // Test a second reset against the first
  // Own fingers 0 and 1 are committed before the first strobe change, so
  // they start at sample 0. After rst_n alone and after both resets the same
  // settings and samples must give the same finger state and residuals.
  localparam int PASS_SAMPLES = 5 * 128;
  localparam int WARM_SAMPLES = 32;
  localparam int RESET_DELAY [2] = '{DELAY_MIN, DELAY_MIN + 4096 * 16};
  localparam logic [31:0] RESET_GAIN [2] = '{32'h0000_0BB8, 32'hF9C0_0640};

  logic [23:0] first_pass [PASS_SAMPLES];

  task automatic reset_pass(int pass, string what);
    int replica;
    int differ;
    longint first_differ;

    // Commit own fingers with the divided clocks stopped
    write(OWN_CODE, OWN_CODE_VALUE, "own code");
    write(LOOP_A, 32'h0016_0D00, "loop shifts");
    write(LOOP_B, 32'h0, "loops off");
    for (int f = 0; f < 2; f++) own_finger(f, RESET_DELAY[f], RESET_GAIN[f], 1);
    write(COMMIT, 32'h0, "COMMIT before the first strobe change");
    check_state_zero(0, {what, ", committed before the first strobe change"});
    front_end.start(random_range(8, 15));
    $display("%s: own fingers 0 and 1 committed before the first strobe change", what);

    // Read the state while the fingers run
    wait_sample(WARM_SAMPLES + 20);
    for (int f = 0; f < 2; f++) check_state_running(f, 0, RESET_DELAY[f], RESET_GAIN[f], what);
    wait_position(70);
    for (int f = 0; f < 2; f++) check_state_running(f, 0, RESET_DELAY[f], RESET_GAIN[f], what);
    wait_shown(PASS_SAMPLES - 1);

    // Check the warm-up and compare with the first pass
    replica = 0;
    for (longint n = 0; n < PASS_SAMPLES; n++) begin
      if (n < WARM_SAMPLES)
        check(res_word[n] === sample_word(n), $sformatf("%s: residual of sample %0d is 0x%06h, expected the sample 0x%06h in the fingers' first 32 samples",
                                                       what, n, res_word[n], sample_word(n)));
      else if (res_word[n] !== sample_word(n))
        replica++;
    end
    $display("%s: %0d of %0d residuals after the warm-up carry a replica", what, replica, PASS_SAMPLES - WARM_SAMPLES);
    check(replica > (PASS_SAMPLES - WARM_SAMPLES) * 9 / 10, $sformatf("%s: own fingers give no replica, so the pass shows nothing", what));
    if (pass == 0) begin
      for (int n = 0; n < PASS_SAMPLES; n++) first_pass[n] = res_word[n];
    end else begin
      differ = 0;
      first_differ = -1;
      for (int n = 0; n < PASS_SAMPLES; n++)
        if (res_word[n] !== first_pass[n]) begin
          differ++;
          if (first_differ < 0) first_differ = n;
        end
      check(differ == 0, $sformatf("%s: %0d residuals differ from the first pass, first at sample %0d (0x%06h, first pass 0x%06h)",
                                   what, differ, first_differ, res_word[first_differ], first_pass[first_differ]));
      if (differ == 0) $display("%s: residuals of samples 0 to %0d equal the first pass", what, PASS_SAMPLES - 1);
    end
  endtask

  task automatic test_second_reset();
    both_resets();
    read_id();
    make_stream(seed);
    $display("loading rows of engine 0's tables");
    load_rows(0);
    reset_pass(0, "after power-up");
    core_reset();
    $display("rst_n alone, hresetn high");
    reset_pass(1, "after rst_n alone");
    core_reset();
    reset_pass(2, "after a second rst_n alone");
    both_resets();
    $display("both resets");
    reset_pass(3, "after both resets");
  endtask

  // Test the state registers of fingers before their start
  localparam logic [31:0] START_GAIN = 32'h0321_FA12;

  task automatic commit_and_watch(int f, int delay, string what);
    longint window;
    window = sample / 128;

    // Commit in the window and read until close to its end
    write(COMMIT, 32'h0, {what, ", COMMIT"});
    check(sample / 128 == window && sample % 128 < 100, $sformatf("%s: bench: COMMIT left window %0d", what, window));
    while (sample < 128 * (window + 1) - 12)
      check_state_zero(f, $sformatf("%s, read in the COMMIT's window %0d", what, window), 128 * (window + 1) - 8);
    wait_sample(128 * (window + 1) + 10);
    check_state_running(f, 128 * (window + 1), delay, START_GAIN, $sformatf("%s, after the start at window %0d", what, window + 1));
  endtask

  task automatic test_ran_start();
    int engines;
    longint window;
    both_resets();
    read_id();
    engines = fingers / 4;
    make_stream(seed);
    front_end.start(random_range(8, 15));
    wait_sample(2 * 128 + 20);

    // Enable each finger in turn in engine 0 and the last engine
    for (int e = 0; e < engines; e += (engines > 1 ? engines - 1 : 1)) begin
      for (int k = 0; k < 4; k++) begin
        int f;
        int delay;
        f = 4 * e + k;
        delay = DELAY_MIN + 64 * random_range(0, 4000);
        own_finger(f, delay, START_GAIN, 1);
        wait_position(random_range(10, 50));
        commit_and_watch(f, delay, $sformatf("finger %0d enabled", f));
      end
    end

    // Stop engine 0 and reset the core
    for (int f = 0; f < 4; f++) write(finger_reg(f, F_CTRL), 32'h0, "disable");
    wait_position(20);
    write(COMMIT, 32'h0, "COMMIT disabling engine 0");
    wait_position(10);
    $display("engine 0 disabled");
    core_reset();
    $display("rst_n alone");
    front_end.start(random_range(8, 15));
    wait_sample(128 + 10);
    for (int f = 0; f < 4; f++) check_state_zero(f, "after rst_n");
    own_finger(1, DELAY_MIN + 4096, START_GAIN, 1);
    wait_position(15);
    window = sample / 128;
    write(COMMIT, 32'h0, "COMMIT enabling finger 1");
    write(finger_reg(1, F_CTRL), 32'h0, "withdraw finger 1");
    write(COMMIT, 32'h0, "COMMIT withdrawing finger 1");
    check(sample / 128 == window, "bench: enable and withdraw left their window");
    wait_sample(128 * (window + 2) + 20);
    check_state_zero(1, "finger 1 enabled and withdrawn in one window");
    $display("finger 1 enabled and withdrawn in window %0d", window);

    // Enable it for good
    write(finger_reg(1, F_CTRL), 32'h1, "enable finger 1");
    wait_position(30);
    commit_and_watch(1, DELAY_MIN + 4096, "finger 1 enabled after rst_n");
  endtask

  // Test far results against the despreader of the specification
  // Fingers 0 and 1 share a despreader unit, so their windows are placed to
  // end together, one sample apart either way, and beside the other
  // fingers' ends, which queues their results on dsp_*.
  localparam int FAR_PLAN_WINDOWS = 4;
  localparam int FAR_WINDOWS = 4 * FAR_PLAN_WINDOWS + 2;

  bit far_enable [16][MAX_WINDOWS];
  int far_delay [16][MAX_WINDOWS];
  bit far_restart [16][MAX_WINDOWS];

  function automatic logic [15:0] saturate_16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  task automatic schedule_far(int m, int window, bit enable, int delay, bit restart);
    for (int w = window; w < MAX_WINDOWS; w++) begin
      far_enable[m][w] = enable;
      far_delay[m][w] = delay;
      far_restart[m][w] = 0;
    end
    far_restart[m][window] = restart;
  endtask

  // Work out finger m's windows and match its results in order
  // Windows that end after the limit are matched while results remain, since
  // their results may or may not have left by then.
  task automatic check_far(int m, longint limit);
    bit enabled;
    bit waiting;
    bit active;
    int delay;
    longint acc_i [3];
    longint acc_q [3];
    longint window_end [$];
    logic [31:0] window_value [$];
    int mine [$];
    int taken;
    int matched;

    enabled = 0;
    waiting = 0;
    active = 0;
    delay = 0;
    for (longint n = 0; n <= limit + 40; n++) begin
      int p;
      int w;
      w = int'(n / 128);
      if (n % 128 == 0) begin
        if (!far_enable[m][w]) begin
          waiting = 0;
          active = 0;
        end else if (!enabled || far_restart[m][w] || far_delay[m][w] != delay) begin
          waiting = 1;
          active = 0;
        end
        enabled = far_enable[m][w];
        delay = far_delay[m][w];
      end
      if (!enabled) continue;
      p = int'((n - delay) % 128);
      if (p < 0) p += 128;
      if (waiting && p == 0) begin
        waiting = 0;
        active = 1;
      end
      if (!active) continue;
      if (p == 0)
        for (int t = 0; t < 3; t++) begin
          acc_i[t] = 0;
          acc_q[t] = 0;
        end
      for (int t = 0; t < 3; t++) begin
        int position;
        position = t == 0 ? (p + 2) % 128 : (t == 1 ? p : (p + 126) % 128);
        if (FAR_CODE_VALUE[position >> 2]) begin
          acc_i[t] -= longint'($signed(res_word[n][11:0]));
          acc_q[t] -= longint'($signed(res_word[n][23:12]));
        end else begin
          acc_i[t] += longint'($signed(res_word[n][11:0]));
          acc_q[t] += longint'($signed(res_word[n][23:12]));
        end
      end
      if (p == 127) begin
        window_end.push_back(n);
        for (int t = 0; t < 3; t++) window_value.push_back({saturate_16(acc_q[t] >>> 3), saturate_16(acc_i[t] >>> 3)});
      end
    end

    // Each result leaves within 64 clk_div2 cycles of its last capture
    for (int k = 0; k < result_count; k++)
      if (result_finger[k] == 4'(m) && result_edge[k] <= limit + 3 + 32) mine.push_back(k);
    taken = 0;
    matched = 0;
    foreach (window_end[j]) begin
      longint capture_edge;
      capture_edge = window_end[j] + 3;
      if (window_end[j] > limit && taken >= mine.size()) break;
      for (int t = 0; t < 3; t++) begin
        if (taken >= mine.size()) begin
          fail($sformatf("far finger %0d: no tap %0d result for the window ending at sample %0d", m, t, window_end[j]));
          checks++;
          continue;
        end
        check(result_tap[mine[taken]] == 2'(t) && result_value[mine[taken]] === window_value[3 * j + t],
              $sformatf("far finger %0d window ending at sample %0d: expected tap %0d 0x%08h, got tap %0d 0x%08h",
                        m, window_end[j], t, window_value[3 * j + t], result_tap[mine[taken]], result_value[mine[taken]]));
        check(result_edge[mine[taken]] > capture_edge && result_edge[mine[taken]] <= capture_edge + 32,
              $sformatf("far finger %0d window ending at sample %0d: tap %0d result at clk_div4 edge %0d, expected within 64 clk_div2 cycles of edge %0d",
                        m, window_end[j], t, result_edge[mine[taken]], capture_edge));
        if (result_tap[mine[taken]] == 2'(t) && result_value[mine[taken]] === window_value[3 * j + t]) matched++;
        taken++;
      end
    end
    for (int k = taken; k < mine.size(); k++)
      fail($sformatf("far finger %0d: result at clk_div4 edge %0d with no window of its own", m, result_edge[mine[k]]));
    $display("far finger %0d: %0d windows, %0d results matched, %0d extra", m, window_end.size(), matched, mine.size() - taken);
  endtask

  task automatic test_taken();
    int base;
    int plan [FAR_PLAN_WINDOWS][2];
    both_resets();
    read_id();
    make_stream(seed);
    for (int m = 0; m < 16; m++) schedule_far(m, 0, 0, 0, 0);

    // Start every far finger from sample 0
    base = random_range(2, 120);
    write(FAR_CODE, FAR_CODE_VALUE, "far code");
    for (int m = 0; m < fingers; m++) begin
      int delay;
      delay = m < 2 ? base : (base + random_range(-2, 2) + 128) % 128;
      write(far_reg(m, FAR_DELAY), delay, "far finger setup");
      write(far_reg(m, FAR_CTRL), 32'h1, "far finger setup");
      schedule_far(m, 0, 1, delay, 0);
    end
    write(COMMIT, 32'h0, "COMMIT before the first strobe change");
    front_end.start(random_range(8, 15));
    $display("far fingers 0 to %0d enabled from sample 0, delay %0d and beside it", fingers - 1, base);

    // Move finger 1 one sample either side of finger 0 and back
    plan = '{'{base, base + 1}, '{base + 1, base}, '{base, base}, '{base + 3, base + 2}};
    for (int k = 0; k < FAR_PLAN_WINDOWS; k++) begin
      longint window;
      wait_sample(128 * (4 * k + 1) + 30);
      window = sample / 128;
      for (int m = 0; m < 2; m++) write(far_reg(m, FAR_DELAY), plan[k][m] % 128, "far delay");
      write(COMMIT, k == 2 ? 32'h0003_0000 : 32'h0, "COMMIT of far delays");
      check(sample / 128 == window && sample % 128 < 110, $sformatf("bench: far COMMIT left window %0d", window));
      for (int m = 0; m < 2; m++) schedule_far(m, int'(window) + 1, 1, plan[k][m] % 128, k == 2);
    end
    wait_shown(128 * FAR_WINDOWS + 48);
    for (int m = 0; m < fingers; m++) check_far(m, 128 * FAR_WINDOWS);
  endtask

  // Pick the test
  // Pull both resets from high, since a random start may already hold them
  // low and only a falling edge resets the stopped divided domains.
  initial begin
    rst_n = 1;
    hresetn = 1;
    #(0.5);
    rst_n = 0;
    hresetn = 0;
    failures = 0;
    checks = 0;
    fingers = 4;
    if (!$value$plusargs("test=%s", test)) test = "second_reset";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed | 1;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 400.0;
    $display("run %s, seed %0d, clk_core period %0.3f ns", test, seed, period_ns);
    case (test)
      "second_reset": test_second_reset();
      "ran_start": test_ran_start();
      "taken": test_taken();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // End a run that hangs
  initial begin
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us at sample %0d", timeout_us, sample));
    finish_run();
  end

endmodule
