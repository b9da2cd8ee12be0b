// Vizela-PCC top-level testbench
`timescale 1ns/1ps

module pcc_tb;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_CONFIG = 1 << 13;
  localparam int MAX_DSP = 1 << 16;
  localparam int MAX_FAILURES = 40;

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] COMMIT = 14'h0008;
  localparam logic [13:0] STATUS = 14'h000C;
  localparam logic [13:0] OWN_CODE = 14'h0010;
  localparam logic [13:0] FAR_CODE = 14'h0014;
  localparam logic [13:0] LOOP_A = 14'h0018;
  localparam logic [13:0] LOOP_B = 14'h001C;
  localparam logic [13:0] TABLE_BASE = 14'h2000;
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
  localparam int DELAY_MIN = 131072;
  localparam int DELAY_MAX = 201195520;
  localparam longint CODE_MODULUS = 201326592;

  // register kinds
  localparam int UNMAPPED = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY = 2;
  localparam int WRITE_ONLY = 3;
  localparam int STATUS_KIND = 4;
  localparam int TABLE_KIND = 5;

  // AHB results, as the master gives them
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // residual and despread checking
  localparam int CHECK_NONE = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_IDENTITY = 2;
  localparam int CHECK_REFERENCE = 3;

  // clocks and resets
  real    period_ns;
  logic   clk_core;
  logic   hclk;
  logic   scan_clk;
  logic   rst_n;
  logic   hresetn;
  longint cycle;

  // dut ports
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        fe_strobe;
  logic        mod_i;
  logic        mod_q;
  logic        mod_valid;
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
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic armed;

  pcc dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_strobe  (fe_strobe),
    .mod_i      (mod_i),
    .mod_q      (mod_q),
    .mod_valid  (mod_valid),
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
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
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

  // In scan capture the slave runs on scan_clk, and so does the master.
  pcc_tb_ahb ahb (
    .hclk      (scan_mode ? scan_clk : hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  pcc_tb_start_guard start_guard ();

  pcc_tb_phase_check phase_check (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .armed      (armed),
    .phase_west (phase_west),
    .phase_east (phase_east)
  );

  // The block is the only slave, so its hreadyout is the bus ready.
  assign hready = hreadyout;

  // Functional mode, unless the start guard test selects scan capture
  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // ---------------------------------------------------------------------
  // run settings

  string  test;
  string  case_name;
  string  case_root;
  bit     trace_dsp;
  int     max_failures;
  real    trace_until_ns;
  int unsigned seed;
  int unsigned random_state;
  int     failures;
  longint residuals_checked;
  int     fingers;
  int     engines;
  real    timeout_us;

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
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test, text);
    if (failures >= max_failures) finish_run();
  endtask

  function automatic int total_failures();
    return failures + ahb.failures + phase_check.failures;
  endfunction

  task automatic finish_run();
    int total;
    total = total_failures();
    $display("run %s ended at %0.1f us after %0d core cycles, %0d residuals checked",
             test, $realtime / 1000.0, cycle, residuals_checked);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", total);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // clocks

  initial begin
    clk_core = 0;
    hclk = 0;
    scan_clk = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    front_end.period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // hclk starts off the core edges, and the ratio keeps the phase drifting
  initial begin
    #(1.7);
    forever begin
      #(10.0);
      hclk = ~hclk;
    end
  end

  initial begin
    forever begin
      #(20.0);
      scan_clk = ~scan_clk;
    end
  end

  // Count core edges at the falling edge, so that every process reads the
  // same number for the rising edge before it.
  always @(negedge clk_core) cycle <= cycle + 1;

  // ---------------------------------------------------------------------
  // resets

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Both resets at their minimum lengths; hresetn is released on an hclk
  // edge, rst_n with it.
  // Start both high and pull them low at once, because a reset that is low
  // from time zero gives the simulator no falling edge, and from a random
  // start the asynchronous resets would then not act until a clock runs.
  task automatic initial_reset();
    rst_n = 1;
    hresetn = 1;
    #(0.5);
    rst_n = 0;
    hresetn = 0;
    armed = 0;
    repeat (2) @(posedge clk_core);
    armed = 1;
    while ($realtime < 160.0) @(posedge hclk);
    #(1.0);
    hresetn = 1;
    rst_n = 1;
    $display("resets released together at %0.1f ns", $realtime);
  endtask

  // ---------------------------------------------------------------------
  // stream bookkeeping, sampled in the middle of each core cycle

  int     div4_edges;
  longint last_div4_cycle;
  longint dut_sample;
  bit     phase_last;
  longint shown_residual;
  int     reset_low_cycles;
  int     moves_seen;
  bit     move_open;
  longint move_cycle;
  int     move_size;
  int     stretches;
  logic [11:0] last_res_i;
  logic [11:0] last_res_q;
  logic        last_res_valid;

  // residual checking
  int     res_mode;
  longint identity_from;
  longint identity_until;
  int     residual_mismatches;

  // case contents
  logic [31:0] info [16];
  logic [79:0] config_line [MAX_CONFIG];
  logic [23:0] res_word [MAX_SAMPLES];
  logic [39:0] dsp_line [MAX_DSP];
  int     case_samples;
  int     case_config_lines;
  int     case_dsp_lines;
  int     case_first_check;
  int     window_low;
  int     window_high;
  int     power_limit;
  int     window_fingers;
  longint window_cycles;
  longint window_matched;
  real    window_power;
  longint window_count;

  // despread results per finger
  int     dsp_mode;
  int     dsp_order [16][MAX_DSP / 4];
  int     dsp_count [16];
  int     dsp_next [16];
  longint dsp_received;

  // own despreader reference for far fingers
  bit          ref_active [16];
  logic [31:0] ref_code [16];
  int          ref_delay [16];
  longint      ref_start [16];
  longint      ref_acc_i [16][3];
  longint      ref_acc_q [16][3];
  logic [31:0] ref_queue [16][64];
  longint      ref_queue_sample [16][64];
  int          ref_head [16];
  int          ref_tail [16];

  initial begin
    armed = 0;
    div4_edges = 0;
    last_div4_cycle = 0;
    dut_sample = -1;
    phase_last = 0;
    shown_residual = -1;
    reset_low_cycles = 0;
    moves_seen = 0;
    move_open = 0;
    move_cycle = 0;
    move_size = 0;
    stretches = 0;
    last_res_i = '0;
    last_res_q = '0;
    last_res_valid = 0;
    res_mode = CHECK_NONE;
    dsp_mode = CHECK_NONE;
    identity_from = 0;
    identity_until = -1;
    residuals_checked = 0;
    residual_mismatches = 0;
    window_cycles = 0;
    window_matched = 0;
    window_power = 0.0;
    window_count = 0;
    dsp_received = 0;
    failures = 0;
    max_failures = MAX_FAILURES;
    trace_until_ns = 0.0;
    case_samples = 0;
    window_low = -1;
    window_high = -2;
    for (int f = 0; f < 16; f++) begin
      dsp_count[f] = 0;
      dsp_next[f] = 0;
      ref_active[f] = 0;
      ref_head[f] = 0;
      ref_tail[f] = 0;
    end
  end

  function automatic logic [11:0] sample_i(longint n);
    logic [23:0] word;
    word = front_end.fe_word[n];
    return word[11:0];
  endfunction

  function automatic logic [11:0] sample_q(longint n);
    logic [23:0] word;
    word = front_end.fe_word[n];
    return word[23:12];
  endfunction

  task automatic restart_stream_state();
    div4_edges = 0;
    dut_sample = -1;
    phase_last = 0;
    shown_residual = -1;
    move_open = 0;
    for (int f = 0; f < 16; f++) begin
      dsp_next[f] = 0;
      ref_active[f] = 0;
      ref_head[f] = 0;
      ref_tail[f] = 0;
    end
  endtask

  // compare one residual with what it must be
  task automatic check_residual(longint n, logic [11:0] got_i, logic [11:0] got_q);
    logic [11:0] want_i;
    logic [11:0] want_q;
    bit compare;
    compare = 0;
    if (res_mode == CHECK_CASE && n >= case_first_check && n < case_samples) begin
      want_i = res_word[n][11:0];
      want_q = res_word[n][23:12];
      compare = 1;
    end else if (res_mode == CHECK_IDENTITY && n >= identity_from && n < front_end.sample_count
                 && (identity_until < 0 || n < identity_until)) begin
      // with no own finger running the replica is zero
      want_i = sample_i(n);
      want_q = sample_q(n);
      compare = 1;
    end
    if (compare) begin
      residuals_checked++;
      if (got_i !== want_i || got_q !== want_q) begin
        residual_mismatches++;
        if (residual_mismatches <= 10)
          fail($sformatf("sample %0d residual expected i %0d q %0d, got i %0d q %0d",
                         n, $signed(want_i), $signed(want_q), $signed(got_i), $signed(got_q)));
        else
          failures++;
      end else if (res_mode == CHECK_CASE && n >= window_low && n <= window_high) begin
        window_matched++;
      end
    end
    if (res_mode == CHECK_CASE && n >= window_low && n <= window_high && !$isunknown({got_i, got_q})) begin
      window_power += real'($signed(got_i)) * real'($signed(got_i)) + real'($signed(got_q)) * real'($signed(got_q));
      window_count++;
    end
    if (dsp_mode == CHECK_REFERENCE) reference_step(n, got_i, got_q);
  endtask

  // far despreader of the bench, fed with the residuals seen at the port
  function automatic int code_chip(logic [31:0] code, int chip);
    return code[chip] ? -1 : 1;
  endfunction

  task automatic reference_step(longint n, logic [11:0] got_i, logic [11:0] got_q);
    int p;
    int chip [3];
    for (int m = 0; m < 16; m++) begin
      if (!ref_active[m] || n < ref_start[m]) continue;
      p = int'((n - ref_delay[m]) % 128);
      if (p < 0) p += 128;
      if (p == 0) begin
        for (int t = 0; t < 3; t++) begin
          ref_acc_i[m][t] = 0;
          ref_acc_q[m][t] = 0;
        end
      end
      chip[0] = code_chip(ref_code[m], ((p + 2) % 128) >> 2);
      chip[1] = code_chip(ref_code[m], p >> 2);
      chip[2] = code_chip(ref_code[m], ((p + 126) % 128) >> 2);
      for (int t = 0; t < 3; t++) begin
        ref_acc_i[m][t] += longint'($signed(got_i)) * chip[t];
        ref_acc_q[m][t] += longint'($signed(got_q)) * chip[t];
      end
      if (p == 127) begin
        for (int t = 0; t < 3; t++) begin
          ref_queue[m][ref_tail[m] % 64] = {saturate_16(ref_acc_q[m][t] >>> 3), saturate_16(ref_acc_i[m][t] >>> 3)};
          ref_queue_sample[m][ref_tail[m] % 64] = n;
          ref_tail[m]++;
        end
      end
      // every result leaves within 64 clk_div2 cycles of its window end
      if (ref_head[m] != ref_tail[m] && n > ref_queue_sample[m][ref_head[m] % 64] + 34)
        fail($sformatf("far finger %0d result of the window ending at sample %0d did not leave in time",
                       m, ref_queue_sample[m][ref_head[m] % 64]));
    end
  endtask

  function automatic logic [15:0] saturate_16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // compare one despread result
  task automatic check_dsp();
    int f;
    int index;
    logic [39:0] line;
    logic [31:0] want;
    f = dsp_finger;
    if ($isunknown({dsp_finger, dsp_tap, dsp_i, dsp_q})) begin
      fail("dsp result with unknown bits");
      return;
    end
    if (f >= fingers || dsp_tap > 2) begin
      fail($sformatf("dsp result for finger %0d tap %0d out of range", f, dsp_tap));
      return;
    end
    dsp_received++;
    if (trace_dsp)
      $display("dsp finger %0d tap %0d i %0d q %0d at the residual of sample %0d",
               f, dsp_tap, $signed(dsp_i), $signed(dsp_q), shown_residual);
    if (dsp_mode == CHECK_CASE) begin
      if (dsp_next[f] >= dsp_count[f]) begin
        // a window that ends after the last sample of the case may still leave
        if (shown_residual < case_samples)
          fail($sformatf("unexpected dsp result for finger %0d tap %0d", f, dsp_tap));
        return;
      end
      index = dsp_order[f][dsp_next[f]];
      line = dsp_line[index];
      dsp_next[f]++;
      if (line[33:32] !== dsp_tap || line[31:16] !== dsp_q || line[15:0] !== dsp_i)
        fail($sformatf("finger %0d result %0d (line %0d) expected tap %0d i %0d q %0d, got tap %0d i %0d q %0d",
                       f, dsp_next[f] - 1, index, line[33:32], $signed(line[15:0]), $signed(line[31:16]),
                       dsp_tap, $signed(dsp_i), $signed(dsp_q)));
    end else if (dsp_mode == CHECK_REFERENCE) begin
      if (ref_head[f] == ref_tail[f]) begin
        fail($sformatf("unexpected dsp result for far finger %0d tap %0d", f, dsp_tap));
        return;
      end
      want = ref_queue[f][ref_head[f] % 64];
      if (dsp_tap != ref_head[f] % 3 || want !== {dsp_q, dsp_i})
        fail($sformatf("far finger %0d window ending at sample %0d expected tap %0d i %0d q %0d, got tap %0d i %0d q %0d",
                       f, ref_queue_sample[f][ref_head[f] % 64], ref_head[f] % 3,
                       $signed(want[15:0]), $signed(want[31:16]), dsp_tap, $signed(dsp_i), $signed(dsp_q)));
      ref_head[f]++;
    end else begin
      fail($sformatf("dsp result for finger %0d with no far finger enabled", f));
    end
  endtask

  // clk_div4 edge: the rising core edge just before this sample point
  task automatic div4_edge(longint edge_cycle);
    longint gap;
    div4_edges++;

    // pick up a new move of the front end, made at its sample edge A
    if (front_end.moves_done != moves_seen) begin
      moves_seen = front_end.moves_done;
      if (move_open) fail("strobe move not absorbed before the next one");
      move_open = 1;
      move_cycle = front_end.move_edge_cycle;
      move_size = front_end.move_cycles;
    end
    if (move_open && edge_cycle > move_cycle + 20) begin
      fail($sformatf("strobe moved by %0d at core cycle %0d but no clk_div4 cycle was stretched", move_size, move_cycle));
      move_open = 0;
    end
    if (div4_edges == 1) begin
      if (edge_cycle != front_end.first_edge_cycle + 4)
        fail($sformatf("first clk_div4 edge %0d core cycles after the sample edge before the first strobe change, expected 4",
                       edge_cycle - front_end.first_edge_cycle));
    end else begin
      gap = edge_cycle - last_div4_cycle;
      if (gap != 4) begin
        stretches++;
        if (!move_open)
          fail($sformatf("clk_div4 cycle of %0d core cycles with no strobe move", gap));
        else if (gap != 4 + move_size)
          fail($sformatf("clk_div4 cycle of %0d core cycles after a move by %0d", gap, move_size));
        else
          $display("strobe move by %0d absorbed in one clk_div4 cycle of %0d core cycles", move_size, gap);
        move_open = 0;
      end
    end
    last_div4_cycle = edge_cycle;


    // clk_div4 rises on the sample edges of the front end
    if (!move_open && front_end.last_edge_cycle != edge_cycle)
      fail($sformatf("clk_div4 edge at core cycle %0d, front end sample edge at %0d", edge_cycle, front_end.last_edge_cycle));

    if (div4_edges >= 3) dut_sample = div4_edges - 3;

    // residual of sample k from edge k + 2, so the first valid comes at edge 5
    if (div4_edges < 5) begin
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b at clk_div4 edge %0d, before the residual of sample 0", res_valid, div4_edges));
    end else begin
      shown_residual = div4_edges - 5;
      if (res_valid !== 1'b1)
        fail($sformatf("res_valid %b for the residual of sample %0d", res_valid, shown_residual));
      else
        check_residual(shown_residual, res_i, res_q);
    end
  endtask

  always @(negedge clk_core) begin
    bit edge_seen;
    if ($realtime < trace_until_ns)
      $display("%0.1f ns cycle %0d rst_n %b phase_west %b res_valid %b dsp_valid %b edges %0d",
               $realtime, cycle, rst_n, phase_west, res_valid, dsp_valid, div4_edges);
    if (armed) begin
      if (rst_n !== 1'b1) begin
        reset_low_cycles++;
        if (reset_low_cycles > 1) begin
          if (res_valid !== 1'b0) fail($sformatf("res_valid %b while rst_n is low", res_valid));
          if (dsp_valid !== 1'b0) fail($sformatf("dsp_valid %b while rst_n is low", dsp_valid));
        end
        restart_stream_state();
      end else begin
        reset_low_cycles = 0;
        edge_seen = phase_last;
        phase_last = (phase_west === 1'b1);
        if (edge_seen) begin
          div4_edge(cycle);
        end else if (div4_edges != 0) begin
          if (res_valid !== last_res_valid || res_i !== last_res_i || res_q !== last_res_q)
            fail("res_* changed away from a clk_div4 edge");
        end
        if (div4_edges < 2) begin
          if (dsp_valid !== 1'b0) fail($sformatf("dsp_valid %b before the divided domains leave reset", dsp_valid));
        end else if ((edge_seen || phase_last)) begin
          // one look in each of the two clk_div2 cycles of a clk_div4 cycle
          if (dsp_valid === 1'b1) check_dsp();
          else if (dsp_valid !== 1'b0) fail("dsp_valid unknown");
        end
        if (res_mode == CHECK_CASE && shown_residual >= window_low && shown_residual <= window_high)
          window_cycles++;
        last_res_valid = res_valid;
        last_res_i = res_i;
        last_res_q = res_q;
      end
    end
  end

  // ---------------------------------------------------------------------
  // register map and expected contents

  int          reg_kind [4096];
  logic [31:0] reg_mask [4096];
  logic [31:0] shadow [4096];
  logic [31:0] expected_id;
  bit          finger_started [16];

  function automatic logic [13:0] finger_reg(int f, int k);
    return 14'(32'h0100 + 32'h20 * f + 4 * k);
  endfunction

  function automatic logic [13:0] far_reg(int m, int k);
    return 14'(32'h0400 + 32'h10 * m + 4 * k);
  endfunction

  function automatic logic [13:0] table_addr(int e, int t, int r, int h);
    return 14'(32'h2000 + 32'h200 * (3 * e + t) + 8 * r + 4 * h);
  endfunction

  task automatic build_map();
    for (int a = 0; a < 4096; a++) begin
      reg_kind[a] = UNMAPPED;
      reg_mask[a] = '0;
      shadow[a] = '0;
    end
    reg_kind[ID >> 2] = READ_ONLY;
    reg_kind[COMMIT >> 2] = WRITE_ONLY;
    reg_kind[STATUS >> 2] = STATUS_KIND;
    reg_kind[OWN_CODE >> 2] = READ_WRITE;
    reg_mask[OWN_CODE >> 2] = 32'hffff_ffff;
    reg_kind[FAR_CODE >> 2] = READ_WRITE;
    reg_mask[FAR_CODE >> 2] = 32'hffff_ffff;
    reg_kind[LOOP_A >> 2] = READ_WRITE;
    reg_mask[LOOP_A >> 2] = 32'h001f_1f1f;
    reg_kind[LOOP_B >> 2] = READ_WRITE;
    reg_mask[LOOP_B >> 2] = 32'h0700_1f1f;
    for (int f = 0; f < fingers; f++) begin
      reg_kind[finger_reg(f, F_CTRL) >> 2] = READ_WRITE;
      reg_mask[finger_reg(f, F_CTRL) >> 2] = 32'h0000_0001;
      reg_kind[finger_reg(f, F_DELAY) >> 2] = READ_WRITE;
      reg_mask[finger_reg(f, F_DELAY) >> 2] = 32'h0fff_ffff;
      reg_kind[finger_reg(f, F_GAIN) >> 2] = READ_WRITE;
      reg_mask[finger_reg(f, F_GAIN) >> 2] = 32'hffff_ffff;
      reg_kind[finger_reg(f, F_FREQ) >> 2] = READ_WRITE;
      reg_mask[finger_reg(f, F_FREQ) >> 2] = 32'hffff_ffff;
      reg_kind[finger_reg(f, F_PHASE) >> 2] = READ_WRITE;
      reg_mask[finger_reg(f, F_PHASE) >> 2] = 32'hffff_ffff;
      reg_kind[finger_reg(f, F_RATE) >> 2] = READ_WRITE;
      reg_mask[finger_reg(f, F_RATE) >> 2] = 32'h0000_ffff;
      reg_kind[finger_reg(f, F_GAIN_NOW) >> 2] = READ_ONLY;
      reg_kind[finger_reg(f, F_CODE_NOW) >> 2] = READ_ONLY;
      reg_kind[far_reg(f, FAR_CTRL) >> 2] = READ_WRITE;
      reg_mask[far_reg(f, FAR_CTRL) >> 2] = 32'h0000_0001;
      reg_kind[far_reg(f, FAR_DELAY) >> 2] = READ_WRITE;
      reg_mask[far_reg(f, FAR_DELAY) >> 2] = 32'h0000_007f;
    end
    for (int a = TABLE_BASE >> 2; a < (TABLE_BASE >> 2) + 128 * 3 * engines; a++)
      reg_kind[a] = TABLE_KIND;
  endtask

  task automatic clear_shadow();
    for (int a = 0; a < 4096; a++) if (reg_kind[a] == READ_WRITE) shadow[a] = '0;
    for (int f = 0; f < 16; f++) finger_started[f] = 0;
  endtask

  function automatic bit delay_in_range(logic [31:0] value);
    return value[27:0] >= DELAY_MIN && value[27:0] <= DELAY_MAX;
  endfunction

  function automatic bit is_finger_delay(logic [13:0] addr);
    return addr >= 14'h0100 && addr < 14'h0400 && ((addr - 14'h0104) % 32 == 0);
  endfunction

  function automatic string result_name(int result);
    return ahb.result_name(result);
  endfunction

  task automatic bus_write(logic [13:0] addr, logic [31:0] data, int expect_result, string what);
    int result;
    ahb.write(addr, data, result);
    if (result != expect_result)
      fail($sformatf("%s: write 0x%08h to 0x%04h ended %s, expected %s", what, data, addr,
                     result_name(result), result_name(expect_result)));
    if (result == OKAY && reg_kind[addr >> 2] == READ_WRITE) shadow[addr >> 2] = data & reg_mask[addr >> 2];
  endtask

  task automatic bus_read(logic [13:0] addr, output logic [31:0] data, input int expect_result, input string what);
    int result;
    ahb.read(addr, data, result);
    if (result != expect_result)
      fail($sformatf("%s: read of 0x%04h ended %s, expected %s", what, addr, result_name(result), result_name(expect_result)));
  endtask

  task automatic expect_read(logic [13:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    int result;
    ahb.read(addr, data, result);
    if (result != OKAY)
      fail($sformatf("%s: read of 0x%04h ended %s", what, addr, result_name(result)));
    else if (data !== want)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, want));
  endtask

  // Read back every register whose value the bench knows.
  task automatic check_registers(string what);
    for (int a = 0; a < 4096; a++) begin
      logic [13:0] addr;
      addr = 14'(a << 2);
      if (reg_kind[a] == READ_WRITE) expect_read(addr, shadow[a], what);
      else if (a == (ID >> 2)) expect_read(addr, expected_id, what);
      else if (reg_kind[a] == READ_ONLY && addr >= 14'h0100 && addr < 14'h0400) begin
        if (!finger_started[(addr - 14'h0100) / 32]) expect_read(addr, 32'h0, what);
      end
    end
  endtask

  task automatic read_id();
    logic [31:0] data;
    bus_read(ID, data, OKAY, "ID");
    fingers = data[7:0];
    if (data[31:8] !== 24'h504343 || !(fingers == 4 || fingers == 8 || fingers == 12)) begin
      fail($sformatf("ID reads 0x%08h, expected 0x504343 with FINGERS 4, 8 or 12", data));
      finish_run();
    end
    engines = fingers / 4;
    expected_id = data;
    $display("ID 0x%08h, FINGERS %0d", data, fingers);
    build_map();
  endtask

  // ---------------------------------------------------------------------
  // sample timing

  task automatic wait_sample(longint n);
    while (dut_sample < n) @(posedge hclk);
  endtask

  // wait until the stream stands at the given position of a window
  task automatic wait_window_position(int position);
    longint target;
    target = dut_sample - (dut_sample % 128) + position;
    if (target <= dut_sample) target += 128;
    wait_sample(target);
  endtask

  task automatic start_stream();
    restart_stream_state();
    front_end.start(random_range(8, 15));
  endtask

  // ---------------------------------------------------------------------
  // cases

  task automatic load_case(string name);
    string directory;
    directory = {case_root, "/", name};
    for (int i = 0; i < 16; i++) info[i] = 32'hffff_ffff;
    $readmemh({directory, "/info.hex"}, info);
    if (info[1] === 32'hffff_ffff || info[8] === 32'hffff_ffff || $isunknown(info[1])) begin
      fail($sformatf("case %s cannot be read from %s", name, directory));
      finish_run();
    end
    case_samples = info[1];
    case_config_lines = info[2];
    case_dsp_lines = info[3];
    case_first_check = info[4];
    window_low = info[5];
    window_high = info[6];
    power_limit = info[7];
    window_fingers = info[8];
    if (case_samples > MAX_SAMPLES || case_config_lines > MAX_CONFIG || case_dsp_lines > MAX_DSP) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    for (int i = 0; i < MAX_CONFIG; i++) config_line[i] = 'x;
    for (int i = 0; i < MAX_DSP; i++) dsp_line[i] = 'x;
    for (int i = 0; i < MAX_SAMPLES; i++) res_word[i] = 'x;
    $readmemh({directory, "/config.hex"}, config_line);
    $readmemh({directory, "/res.hex"}, res_word);
    if (case_dsp_lines > 0) $readmemh({directory, "/dsp.hex"}, dsp_line);
    front_end.load_case(directory, case_samples);
    if (case_config_lines > 0 && $isunknown(config_line[case_config_lines - 1]))
      fail($sformatf("case %s config.hex is shorter than %0d lines", name, case_config_lines));
    if ($isunknown(res_word[case_samples - 1]) || $isunknown(front_end.fe_word[case_samples - 1]))
      fail($sformatf("case %s res.hex or fe.hex is shorter than %0d samples", name, case_samples));
    for (int f = 0; f < 16; f++) dsp_count[f] = 0;
    for (int i = 0; i < case_dsp_lines; i++) begin
      int f;
      if ($isunknown(dsp_line[i])) begin
        fail($sformatf("case %s dsp.hex is shorter than %0d lines", name, case_dsp_lines));
        break;
      end
      f = dsp_line[i][39:36];
      dsp_order[f][dsp_count[f]] = i;
      dsp_count[f]++;
    end
    $display("case %s: FINGERS %0d, %0d samples, %0d config lines, %0d dsp results, residuals from sample %0d, window %0d to %0d, power limit %0d, %0d fingers",
             name, info[0], case_samples, case_config_lines, case_dsp_lines, case_first_check,
             window_low, window_high, power_limit, window_fingers);
  endtask

  bit config_abort;
  bit config_done;
  int config_position;

  // Send the case's AHB writes at their samples.
  task automatic config_sequencer();
    logic [23:0] sample;
    logic [7:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    int result;
    longint done_sample;
    config_done = 0;
    for (config_position = 0; config_position < case_config_lines; config_position++) begin
      {sample, op, address, data} = config_line[config_position];
      while (dut_sample < sample && !config_abort) @(posedge hclk);
      if (config_abort) break;
      ahb.claim();
      if (config_abort) begin
        ahb.release_bus();
        break;
      end
      ahb.write(address[13:0], data, result);
      ahb.release_bus();
      done_sample = dut_sample;
      if (config_abort) break;
      if (address > 16'h3fff)
        fail($sformatf("config line %0d address 0x%04h outside the block", config_position, address));
      if (op == 8'h01 && result != OKAY)
        fail($sformatf("config line %0d: write 0x%08h to 0x%04h at sample %0d ended %s, expected OKAY",
                       config_position, data, address, sample, result_name(result)));
      else if (op == 8'h02 && result != ERROR)
        fail($sformatf("config line %0d: write 0x%08h to 0x%04h at sample %0d ended %s, expected ERROR",
                       config_position, data, address, sample, result_name(result)));
      else if (op != 8'h01 && op != 8'h02)
        fail($sformatf("config line %0d has unknown op 0x%02h", config_position, op));
      if (address[13:0] == COMMIT && done_sample / 128 != sample / 128)
        fail($sformatf("config line %0d: COMMIT for sample %0d completed at sample %0d, outside its window",
                       config_position, sample, done_sample));
      if (result == OKAY && reg_kind[address[13:2]] == READ_WRITE)
        shadow[address[13:2]] = data & reg_mask[address[13:2]];
    end
    config_done = !config_abort;
  endtask

  task automatic case_checks(bit figure);
    ahb.claim();
    expect_read(STATUS, 32'h2, "STATUS at the end of the case");
    ahb.release_bus();
    if (!config_done) fail($sformatf("config stopped at line %0d of %0d", config_position, case_config_lines));
    if (residuals_checked != case_samples - case_first_check)
      fail($sformatf("%0d residuals compared, expected %0d", residuals_checked, case_samples - case_first_check));
    for (int f = 0; f < 16; f++)
      if (dsp_next[f] != dsp_count[f])
        fail($sformatf("finger %0d gave %0d of its %0d despread results", f, dsp_next[f], dsp_count[f]));
    $display("despread results received %0d, expected %0d", dsp_received, case_dsp_lines);
    if (window_high >= window_low) begin
      real mean;
      mean = window_count > 0 ? window_power / window_count : 0.0;
      $display("measuring window samples %0d to %0d: %0d core cycles, %0d matching residuals, mean power %0.1f",
               window_low, window_high, window_cycles, window_matched, mean);
      if (window_count != window_high - window_low + 1)
        fail($sformatf("measuring window holds %0d known residuals, expected %0d", window_count, window_high - window_low + 1));
      if (power_limit != 0 && mean > power_limit)
        fail($sformatf("mean residual power %0.1f over the window exceeds %0d", mean, power_limit));
      if (figure) begin
        if (window_fingers != fingers)
          fail($sformatf("the measuring window has %0d fingers enabled, FINGERS is %0d", window_fingers, fingers));
        if (window_matched == 0) fail("no residual of the measuring window matches");
        else $display("FIGURE cycles_per_sample %0.4f", real'(window_cycles) / real'(window_matched));
      end
    end
  endtask

  task automatic begin_case(string name);
    load_case(name);
    wait_core(40);
    read_id();
    if (info[0] != fingers) begin
      fail($sformatf("case %s was made for FINGERS %0d, the design has %0d", name, info[0], fingers));
      finish_run();
    end
    clear_shadow();
    res_mode = CHECK_CASE;
    dsp_mode = CHECK_CASE;
    residuals_checked = 0;
  endtask

  task automatic run_case_to_end();
    while (dut_sample < case_samples + 40) begin
      wait_sample(dut_sample + 2048 > case_samples + 40 ? case_samples + 40 : dut_sample + 2048);
      $display("sample %0d, %0d residuals checked, %0d despread results", dut_sample, residuals_checked, dsp_received);
    end
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic test_case(string name, bit figure);
    initial_reset();
    begin_case(name);
    start_stream();
    fork config_sequencer(); join_none
    run_case_to_end();
    case_checks(figure);
  endtask

  // release both resets on an hclk edge once 8 hclk cycles have passed
  task automatic release_hresetn_after_minimum(realtime asserted_at);
    while ($realtime < asserted_at + 160.0) @(posedge hclk);
    #(1.0);
    hresetn = 1;
  endtask

  // rst_n alone for its minimum length, with the front end held in reset too
  task automatic core_reset_pulse();
    rst_n = 0;
    front_end.stop();
    config_abort = 1;
    #(16 * period_ns);
    rst_n = 1;
    clear_shadow();
  endtask

  // hresetn alone for its minimum length, released just after an hclk edge
  task automatic bus_reset_pulse();
    realtime asserted_at;
    asserted_at = $realtime;
    hresetn = 0;
    release_hresetn_after_minimum(asserted_at);
  endtask

  // first access after a reset, in the cycle in which the reset ended
  task automatic first_access(logic [13:0] addr, bit write, logic [31:0] wdata,
                              output logic [31:0] rdata, output int result);
    ahb.access(addr, write, 3'd2, wdata, rdata, result, 1);
  endtask

  task automatic test_resets(string name);
    logic [31:0] data;
    int result;
    longint hit_sample;
    longint quiet_sample;
    bit quiet;

    // Both together, then a write in the first cycle. The slave holds it until it
    // leaves reset, so whether it reaches the core inside the core's first 16
    // cycles depends on the synchronizers: it must end OKAY with its effect or
    // ERROR with none.
    initial_reset();
    first_access(OWN_CODE, 1, 32'h5a5a_0001, data, result);
    begin_case(name);
    if (result == OKAY) shadow[OWN_CODE >> 2] = 32'h5a5a_0001;
    else if (result != ERROR) fail($sformatf("write in the first cycle after both resets ended %s", result_name(result)));
    $display("write in the first cycle after both resets ended %s", result_name(result));
    check_registers("reset values after both resets");
    bus_write(OWN_CODE, 32'h0, OKAY, "OWN_CODE back to its reset value");
    expect_read(STATUS, 32'h0, "STATUS before the first strobe change");

    // rst_n alone while a write is in flight, the case's or the bench's own
    start_stream();
    config_abort = 0;
    fork config_sequencer(); join_none
    hit_sample = random_range(200, 700);
    if (hit_sample > case_samples / 4) hit_sample = case_samples / 4;
    wait_sample(hit_sample);
    if (ahb.busy) begin
      while (!ahb.in_sequence) @(posedge hclk);
      wait_hclk(random_range(0, 2));
      #(random_range(1, 19) * 1.0);
      $display("rst_n alone at sample %0d during config line %0d", dut_sample, config_position);
      core_reset_pulse();
    end else begin
      // the reset falls within 40 ns of the address phase, long before any acknowledge
      ahb.claim();
      $display("rst_n alone at sample %0d during a write of OWN_CODE", dut_sample);
      fork
        ahb.write(OWN_CODE, 32'h5a5a_0003, result);
        begin
          wait_hclk(random_range(0, 1));
          #(random_range(2, 19) * 1.0);
          core_reset_pulse();
        end
      join
      ahb.release_bus();
      if (result != ERROR) fail($sformatf("write in flight when rst_n fell ended %s, expected ERROR", result_name(result)));
    end
    while (ahb.busy) @(posedge hclk);
    wait_core(24);
    check_registers("reset values after rst_n alone in mid-traffic");

    // Run the case again into its middle, where the own fingers run, and
    // give rst_n alone there with the bus idle, then an access in the first
    // cycle after it. The restart below must then match the case from sample 0.
    start_stream();
    config_abort = 0;
    fork config_sequencer(); join_none
    hit_sample = case_samples / 2 + random_range(0, 1024);
    wait_sample(hit_sample);
    quiet = 0;
    while (!quiet) begin
      @(posedge hclk);
      quiet = !ahb.busy && (config_done || config_line[config_position][79:56] > dut_sample + 100);
    end
    ahb.claim();
    $display("rst_n alone at sample %0d, %0d residuals checked", dut_sample, residuals_checked);
    core_reset_pulse();
    @(posedge hclk);
    #(1.0);
    first_access(OWN_CODE, 1, 32'h5a5a_0002, data, result);
    if (result != ERROR) fail($sformatf("write in the first cycle after rst_n rises ended %s, expected ERROR", result_name(result)));
    ahb.release_bus();
    wait_core(24);
    check_registers("reset values after rst_n alone");
    expect_read(STATUS, 32'h0, "STATUS after rst_n alone, before the strobe restarts");

    // restart the case from its first sample
    residuals_checked = 0;
    dsp_received = 0;
    residual_mismatches = 0;
    window_cycles = 0;
    window_matched = 0;
    window_power = 0.0;
    window_count = 0;
    start_stream();
    config_abort = 0;
    fork config_sequencer(); join_none
    $display("stream restarted");

    // hresetn alone while a read is in flight, where no config line is near
    quiet_sample = (case_first_check > window_low ? case_first_check : window_low) + 64;
    if (quiet_sample > case_samples - 400) quiet_sample = case_samples - 400;
    wait_sample(quiet_sample);
    quiet = 0;
    while (!quiet) begin
      logic [23:0] next_sample;
      @(posedge hclk);
      next_sample = config_line[config_position][79:56];
      quiet = !ahb.busy && (config_done || next_sample > dut_sample + 100);
    end
    ahb.claim();
    $display("hresetn alone at sample %0d", dut_sample);
    fork
      ahb.read(ID, data, result);
      begin
        wait_hclk(random_range(1, 3));
        #(random_range(1, 19) * 1.0);
        bus_reset_pulse();
      end
    join
    if (result != ABORTED && result != OKAY) fail($sformatf("read cut by hresetn ended %s", result_name(result)));
    first_access(OWN_CODE, 0, '0, data, result);
    if (result != OKAY) fail($sformatf("read in the first cycle after hresetn rises ended %s, expected OKAY", result_name(result)));
    else if (data !== shadow[OWN_CODE >> 2]) fail($sformatf("OWN_CODE reads 0x%08h after hresetn, expected 0x%08h", data, shadow[OWN_CODE >> 2]));
    expect_read(STATUS, 32'h2, "STATUS after hresetn alone");
    ahb.release_bus();

    run_case_to_end();
    case_checks(0);
  endtask

  task automatic test_sweep();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    int result;
    int write_result;
    int length;
    int performed;
    int dropped;
    int late_effects;
    logic [13:0] row_low;
    logic [13:0] row_high;
    realtime started;

    initial_reset();
    wait_core(40);
    read_id();
    clear_shadow();
    front_end.make_random(seed, MAX_SAMPLES);
    res_mode = CHECK_IDENTITY;
    dsp_mode = CHECK_REFERENCE;
    start_stream();
    wait_sample(8);

    // hresetn in each half cycle of a write
    bus_write(OWN_CODE, 32'h0000_0001, OKAY, "sweep setup");
    length = ahb.last_cycles;
    $display("a write takes %0d hclk cycles in its data phase", length);
    performed = 0;
    dropped = 0;
    for (int step = 0; step < 2 * (length + 3); step++) begin
      value = 32'hc0de_0000 | step;
      old = shadow[OWN_CODE >> 2];
      ahb.claim();
      fork
        ahb.write(OWN_CODE, value, write_result);
        begin
          @(posedge hclk);
          #(1.0 + 10.0 * step + 3.0);
          bus_reset_pulse();
        end
      join
      first_access(OWN_CODE, 0, '0, data, result);
      ahb.release_bus();
      if (result != OKAY)
        fail($sformatf("hresetn at %0.1f ns into a write: read in the first cycle after it ended %s",
                       10.0 * step + 3.0, result_name(result)));
      else if (write_result == OKAY && data !== value)
        fail($sformatf("hresetn at %0.1f ns into a write: write ended OKAY, OWN_CODE reads 0x%08h", 10.0 * step + 3.0, data));
      else if (data !== old && data !== value)
        fail($sformatf("hresetn at %0.1f ns into a write: OWN_CODE reads 0x%08h, neither 0x%08h nor 0x%08h",
                       10.0 * step + 3.0, data, old, value));
      if (data === value) performed++;
      else dropped++;
      shadow[OWN_CODE >> 2] = data;
    end
    $display("hresetn sweep: %0d writes performed whole, %0d not at all", performed, dropped);
    if (performed == 0 || dropped == 0) fail("hresetn sweep never hit both outcomes; the sweep misses the access");

    // rst_n in each core cycle of a table write
    row_low = table_addr(0, 1, 5, 0);
    row_high = table_addr(0, 1, 5, 1);
    bus_write(row_low, 32'h1111_0000, OKAY, "table setup");
    bus_write(row_high, 32'h2222_0000, OKAY, "table setup");
    started = $realtime;
    bus_write(row_low, 32'h1111_0001, OKAY, "table setup");
    length = int'(($realtime - started) / period_ns) + 2;
    $display("a table write takes about %0d core cycles", length);
    old = 32'h1111_0001;
    performed = 0;
    dropped = 0;
    late_effects = 0;
    for (int step = -3; step < length + 3; step++) begin
      value = 32'hbeef_0000 | (step + 3);
      bus_write(OWN_CODE, 32'h0f0f_0000 | (step + 3), OKAY, "rst_n sweep setup");
      ahb.claim();
      if (step < 0) begin
        fork
          core_reset_pulse();
          begin
            wait_core(-step);
            ahb.write(row_low, value, write_result);
          end
        join
      end else begin
        fork
          ahb.write(row_low, value, write_result);
          begin
            @(posedge hclk);
            #(1.0 + period_ns * step + 0.3);
            core_reset_pulse();
          end
        join
      end
      ahb.release_bus();
      while (!rst_n) @(posedge clk_core);
      start_stream();
      wait_core(24);
      bus_read(row_low, data, OKAY, "table after rst_n");
      if (write_result == OKAY && data !== value)
        fail($sformatf("rst_n %0d core cycles into a table write: write ended OKAY, row reads 0x%08h", step, data));
      else if (data !== old && data !== value)
        fail($sformatf("rst_n %0d core cycles into a table write: row reads 0x%08h, neither 0x%08h nor 0x%08h", step, data, old, value));
      else if (step < 0 && data === value)
        fail($sformatf("table write started %0d core cycles after rst_n fell was performed", -step));
      else if (write_result == ERROR && data === value)
        late_effects++;
      expect_read(row_high, 32'h2222_0000, "other half of the row after rst_n");
      expect_read(OWN_CODE, 32'h0, "OWN_CODE after rst_n");
      if (data === value) performed++;
      else dropped++;
      old = data;
    end
    $display("rst_n sweep: %0d table writes performed, %0d not, %0d performed although they ended ERROR",
             performed, dropped, late_effects);
    if (performed == 0 || dropped == 0) fail("rst_n sweep never hit both outcomes; the sweep misses the access");
    wait_sample(64);
  endtask

  task automatic test_strobe(string name);
    longint position [3];
    int size [3];
    int swap;
    int low;
    int high;

    initial_reset();
    begin_case(name);
    start_stream();
    config_abort = 0;
    fork config_sequencer(); join_none
    wait_sample(40);
    ahb.claim();
    expect_read(STATUS, 32'h2, "STATUS before any strobe move");
    ahb.release_bus();

    // three moves in random order at random samples of the compared part
    size[0] = 1;
    size[1] = 2;
    size[2] = 3;
    for (int i = 2; i > 0; i--) begin
      int j;
      j = random_range(0, i);
      swap = size[i];
      size[i] = size[j];
      size[j] = swap;
    end
    low = (case_first_check > 64 ? case_first_check : 64) + 32;
    high = case_samples - 200;
    for (int i = 0; i < 3; i++)
      position[i] = low + (high - low) * i / 3 + random_range(0, (high - low) / 6);

    for (int i = 0; i < 3; i++) begin
      wait_sample(position[i]);
      $display("strobe moved by %0d core cycles at sample %0d", size[i], dut_sample);
      front_end.move(size[i]);
      wait_sample(position[i] + 6);
      ahb.claim();
      expect_read(STATUS, 32'h3, "STATUS after a strobe move");
      bus_write(STATUS, 32'h1, OKAY, "clear RESYNC");
      expect_read(STATUS, 32'h2, "STATUS after clearing RESYNC");
      ahb.release_bus();
    end

    run_case_to_end();
    case_checks(0);
    if (stretches != 3) fail($sformatf("%0d stretched clk_div4 cycles for 3 strobe moves", stretches));
  endtask
  // writes that must end with ERROR, then a read-back of everything
  task automatic error_write(logic [13:0] addr, logic [2:0] size, logic [31:0] data, string what);
    logic [31:0] unused;
    int result;
    ahb.access(addr, 1'b1, size, data, unused, result);
    if (result != ERROR)
      fail($sformatf("%s: write 0x%08h to 0x%04h size %0d ended %s, expected ERROR", what, data, addr, size, result_name(result)));
  endtask

  task automatic error_read(logic [13:0] addr, logic [2:0] size, string what);
    logic [31:0] unused;
    int result;
    ahb.access(addr, 1'b0, size, '0, unused, result);
    if (result != ERROR)
      fail($sformatf("%s: read of 0x%04h size %0d ended %s, expected ERROR", what, addr, size, result_name(result)));
  endtask

  // COMMIT late in a window, between the window ends of the far finger
  task automatic commit_late(logic [31:0] restart, output longint window_start);
    wait_window_position(96);
    window_start = dut_sample - (dut_sample % 128) + 128;
    bus_write(COMMIT, restart, OKAY, "COMMIT");
    if (dut_sample >= window_start) fail("bench: COMMIT ran into the next window");
  endtask

  task automatic far_reference_start(int m, logic [31:0] code, int delay, longint after);
    longint n;
    n = after + 1;
    while (((n - delay) % 128 + 128) % 128 != 0) n++;
    ref_code[m] = code;
    ref_delay[m] = delay;
    ref_start[m] = n;
    ref_active[m] = 1;
    $display("far finger %0d expected from sample %0d, delay %0d, code 0x%08h", m, n, delay, code);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    longint window_start;
    longint read_start;
    longint read_end;
    logic [31:0] code_first;
    logic [31:0] code_second;
    int delay_first;
    int delay_second;
    logic [13:0] row_low;
    logic [13:0] row_high;
    logic [13:0] other_row;
    bit code_seen;
    int saturated_before [16];
    logic [31:0] beside [16][2];

    initial_reset();
    wait_core(40);
    read_id();
    clear_shadow();

    // reset values, with the divided clocks still stopped
    $display("reading every register's reset value");
    check_registers("reset value");
    expect_read(STATUS, 32'h0, "STATUS reset value");

    front_end.make_random(seed, MAX_SAMPLES);
    res_mode = CHECK_IDENTITY;
    dsp_mode = CHECK_REFERENCE;
    start_stream();
    wait_sample(4);
    expect_read(STATUS, 32'h2, "STATUS once the divided clocks run");

    // reserved bits read as zero
    $display("writing every register with all ones and with its own pattern");
    for (int a = 0; a < 4096; a++) begin
      if (reg_kind[a] != READ_WRITE) continue;
      value = is_finger_delay(14'(a << 2)) ? (32'hf000_0000 | DELAY_MIN) : 32'hffff_ffff;
      bus_write(14'(a << 2), value, OKAY, "all ones");
      expect_read(14'(a << 2), value & reg_mask[a], "reserved bits");
    end
    for (int a = 0; a < 4096; a++) begin
      if (reg_kind[a] != READ_WRITE) continue;
      value = is_finger_delay(14'(a << 2)) ? DELAY_MIN + (next_random() % (DELAY_MAX - DELAY_MIN)) : next_random();
      bus_write(14'(a << 2), value, OKAY, "pattern");
    end
    check_registers("patterns");

    // keep every enable and loop off until the tests below set them
    for (int f = 0; f < fingers; f++) begin
      bus_write(finger_reg(f, F_CTRL), 32'h0, OKAY, "clear enables");
      bus_write(far_reg(f, FAR_CTRL), 32'h0, OKAY, "clear enables");
    end
    bus_write(LOOP_B, 32'h0, OKAY, "loops off");

    // wrong size
    $display("AHB errors");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      error_write(OWN_CODE, 3'(size), 32'h0bad_0000 | size, "wrong size");
      error_read(OWN_CODE, 3'(size), "wrong size");
      error_write(finger_reg(0, F_GAIN), 3'(size), 32'h0bad_1000 | size, "wrong size");
    end
    check_registers("after wrong sizes");

    // unaligned
    for (int offset = 1; offset < 4; offset++) begin
      error_write(OWN_CODE + 14'(offset), 3'd2, 32'h0bad_2000 | offset, "unaligned");
      error_read(OWN_CODE + 14'(offset), 3'd2, "unaligned");
      error_write(finger_reg(fingers - 1, F_PHASE) + 14'(offset), 3'd2, 32'h0bad_2100 | offset, "unaligned");
    end
    check_registers("after unaligned accesses");

    // unmapped
    begin
      logic [13:0] unmapped [12];
      unmapped[0] = 14'h0004;
      unmapped[1] = 14'h0020;
      unmapped[2] = 14'h00fc;
      unmapped[3] = finger_reg(fingers, F_CTRL);
      unmapped[4] = finger_reg(fingers, F_DELAY);
      unmapped[5] = far_reg(fingers, FAR_CTRL);
      unmapped[6] = far_reg(0, 2);
      unmapped[7] = far_reg(fingers - 1, 3);
      unmapped[8] = 14'h1000;
      unmapped[9] = table_addr(engines, 0, 0, 0);
      unmapped[10] = 14'h3ffc;
      unmapped[11] = 14'h0800;
      for (int i = 0; i < 12; i++) begin
        if (reg_kind[unmapped[i] >> 2] != UNMAPPED) fail($sformatf("bench map holds 0x%04h", unmapped[i]));
        error_write(unmapped[i], 3'd2, 32'h0bad_3000 | i, "unmapped");
        error_read(unmapped[i], 3'd2, "unmapped");
      end
    end
    check_registers("after unmapped accesses");

    // delay range, at and beyond both ends
    error_write(finger_reg(0, F_DELAY), 3'd2, DELAY_MIN - 1, "delay below the minimum");
    error_write(finger_reg(1, F_DELAY), 3'd2, DELAY_MAX + 1, "delay above the maximum");
    error_write(finger_reg(fingers - 1, F_DELAY), 3'd2, 32'h0fff_ffff, "delay above the maximum");
    error_write(finger_reg(2, F_DELAY), 3'd2, 32'h0, "delay of zero");
    check_registers("after delays out of range");
    bus_write(finger_reg(0, F_DELAY), DELAY_MIN, OKAY, "delay at the minimum");
    bus_write(finger_reg(1, F_DELAY), DELAY_MAX, OKAY, "delay at the maximum");

    // read-only registers
    error_write(ID, 3'd2, 32'h0bad_4000, "write to ID");
    error_write(finger_reg(0, F_GAIN_NOW), 3'd2, 32'h0bad_4001, "write to F_GAIN_NOW");
    error_write(finger_reg(fingers - 1, F_CODE_NOW), 3'd2, 32'h0bad_4002, "write to F_CODE_NOW");
    check_registers("after writes to read-only registers");
    bus_write(STATUS, 32'h3, OKAY, "STATUS write of ones");
    expect_read(STATUS, 32'h2, "STATUS after a write of ones with RESYNC clear");

    // FINGERS in ID matches the decoder
    expect_read(finger_reg(fingers - 1, F_CTRL), 32'h0, "last own finger");
    expect_read(far_reg(fingers - 1, FAR_DELAY), shadow[far_reg(fingers - 1, FAR_DELAY) >> 2], "last far finger");

    // Far finger 0 with back-to-back writes in the data phase of COMMIT. Each
    // COMMIT lands late in a window, and every p = 0 and window end of the far
    // finger lies early in a window, so the finger acts the same whether a
    // COMMIT reaches it at once or at the next window start.
    $display("back-to-back writes after COMMIT");
    code_first = next_random();
    code_second = ~code_first;
    delay_first = 41;
    delay_second = 20;
    wait_window_position(64);
    window_start = dut_sample - (dut_sample % 128) + 128;
    ahb.seq_addr[0] = FAR_CODE;
    ahb.seq_wdata[0] = code_first;
    ahb.seq_addr[1] = far_reg(0, FAR_DELAY);
    ahb.seq_wdata[1] = delay_first;
    ahb.seq_addr[2] = far_reg(0, FAR_CTRL);
    ahb.seq_wdata[2] = 1;
    ahb.seq_addr[3] = COMMIT;
    ahb.seq_wdata[3] = 0;
    ahb.seq_addr[4] = FAR_CODE;
    ahb.seq_wdata[4] = code_second;
    ahb.seq_addr[5] = far_reg(0, FAR_DELAY);
    ahb.seq_wdata[5] = delay_second;
    ahb.seq_addr[6] = OWN_CODE;
    ahb.seq_wdata[6] = 32'h1357_9bdf;
    ahb.seq_addr[7] = FAR_CODE;
    ahb.seq_addr[8] = far_reg(0, FAR_DELAY);
    for (int i = 0; i < 9; i++) begin
      ahb.seq_write[i] = i < 7;
      ahb.seq_size[i] = 3'd2;
    end
    ahb.run(9);
    if (dut_sample >= window_start + 30) fail("bench: back-to-back sequence ran far past its window");
    for (int i = 0; i < 9; i++)
      if (ahb.seq_result[i] != OKAY)
        fail($sformatf("back-to-back transfer %0d to 0x%04h ended %s", i, ahb.seq_addr[i], result_name(ahb.seq_result[i])));
    if (ahb.seq_rdata[7] !== code_second || ahb.seq_rdata[8] !== delay_second)
      fail($sformatf("pending registers read 0x%08h 0x%08h after back-to-back writes, expected 0x%08h 0x%08h",
                     ahb.seq_rdata[7], ahb.seq_rdata[8], code_second, delay_second));
    shadow[FAR_CODE >> 2] = code_second;
    shadow[far_reg(0, FAR_DELAY) >> 2] = delay_second;
    shadow[far_reg(0, FAR_CTRL) >> 2] = 1;
    shadow[OWN_CODE >> 2] = 32'h1357_9bdf;
    far_reference_start(0, code_first, delay_first, window_start - 1);
    wait_sample(ref_start[0] + 3 * 128 + 40);
    if (ref_head[0] < 9) fail($sformatf("far finger 0 gave %0d results in three windows", ref_head[0]));

    // restart far finger 0 on the pending settings, dropping its partial window
    commit_late(32'h0001_0000, window_start);
    ref_active[0] = 0;
    far_reference_start(0, code_second, delay_second, window_start - 1);
    wait_sample(ref_start[0] + 2 * 128 + 40);
    if (ref_head[0] < 15) fail($sformatf("far finger 0 gave %0d results after its restart", ref_head[0]));

    // disable it, with no window of its own ending before the next window start
    bus_write(far_reg(0, FAR_CTRL), 32'h0, OKAY, "disable far finger 0");
    commit_late(32'h0, window_start);
    ref_active[0] = 0;
    wait_sample(dut_sample + 300);
    if (ref_head[0] != ref_tail[0]) fail("far finger 0 results missing");
    $display("far finger 0: %0d windows matched the bench despreader", ref_head[0] / 3);

    // saturate the despread sums with a full-scale input
    // Samples of -2048 against a code of all ones sum to +262,144, one step
    // past the largest 16-bit result, so every tap must clamp to 0x7fff.
    $display("despreader saturation");
    for (longint n = dut_sample + 16; n < dut_sample + 1024; n++) front_end.fe_word[n] = 24'h800800;
    bus_write(FAR_CODE, 32'hffff_ffff, OKAY, "far code of all ones");
    shadow[FAR_CODE >> 2] = 32'hffff_ffff;
    for (int m = 0; m < fingers; m++) begin
      bus_write(far_reg(m, FAR_DELAY), 32'h0, OKAY, "far finger at delay 0");
      bus_write(far_reg(m, FAR_CTRL), 32'h1, OKAY, "enable every far finger");
      shadow[far_reg(m, FAR_DELAY) >> 2] = 0;
      shadow[far_reg(m, FAR_CTRL) >> 2] = 1;
    end
    commit_late(((32'd1 << fingers) - 32'd1) << 16, window_start);
    for (int m = 0; m < fingers; m++) begin
      saturated_before[m] = ref_head[m];
      far_reference_start(m, 32'hffff_ffff, 0, window_start - 1);
    end
    wait_sample(ref_start[0] + 2 * 128 + 40);
    for (int m = 0; m < fingers; m++) begin
      if (ref_head[m] - saturated_before[m] < 6) fail($sformatf("far finger %0d gave %0d saturated results", m, ref_head[m] - saturated_before[m]));
      bus_write(far_reg(m, FAR_CTRL), 32'h0, OKAY, "disable every far finger");
      shadow[far_reg(m, FAR_CTRL) >> 2] = 0;
    end
    commit_late(32'h0, window_start);
    // At delay 0 the fingers' last window ends on the window start, so their
    // results are still expected and leave up to 64 clk_div2 cycles later.
    wait_sample(window_start + 40);
    for (int m = 0; m < fingers; m++) ref_active[m] = 0;
    wait_sample(dut_sample + 300);
    for (int m = 0; m < fingers; m++)
      if (ref_head[m] != ref_tail[m]) fail($sformatf("far finger %0d saturated results missing", m));
    $display("every far finger: saturated windows matched the bench despreader");

    // Table rows whose offsets match every finger register of the engine,
    // then a read-back of every register
    $display("table writes beside the finger registers");
    for (int e = 0; e < engines; e++) begin
      int t;
      t = e % 3;
      for (int r = 0; r < 16; r++) begin
        for (int h = 0; h < 2; h++) begin
          beside[r][h] = next_random();
          bus_write(table_addr(e, t, r, h), beside[r][h], OKAY, "table write beside the finger registers");
        end
      end
      for (int r = 0; r < 16; r++)
        for (int h = 0; h < 2; h++)
          expect_read(table_addr(e, t, r, h), beside[r][h], "table read beside the finger registers");
    end
    check_registers("after table writes beside the finger registers");

    // A table write and reads of the same row in back-to-back transfers, each
    // read's address phase in the data phase of the access before it
    $display("table write and read of one row back to back");
    for (int e = 0; e < engines; e++) begin
      for (int t = 0; t < 3; t++) begin
        int r;
        logic [31:0] low;
        logic [31:0] high;
        r = random_range(16, 63);
        low = next_random();
        high = next_random();
        bus_write(table_addr(e, t, r, 1), high, OKAY, "table row before the back-to-back accesses");
        for (int i = 0; i < 6; i++) begin
          ahb.seq_addr[i] = table_addr(e, t, r, (i == 0 || i == 1 || i == 5) ? 0 : 1);
          ahb.seq_write[i] = (i == 0 || i == 3);
          ahb.seq_size[i] = 3'd2;
        end
        ahb.seq_wdata[0] = low;
        ahb.seq_wdata[3] = ~high;
        ahb.run(6);
        for (int i = 0; i < 6; i++)
          if (ahb.seq_result[i] != OKAY)
            fail($sformatf("back-to-back table transfer %0d to 0x%04h ended %s", i, ahb.seq_addr[i], result_name(ahb.seq_result[i])));
        if (ahb.seq_rdata[1] !== low || ahb.seq_rdata[2] !== high || ahb.seq_rdata[4] !== ~high || ahb.seq_rdata[5] !== low)
          fail($sformatf("engine %0d table %0d row %0d read back 0x%08h 0x%08h 0x%08h 0x%08h after back-to-back writes, expected 0x%08h 0x%08h 0x%08h 0x%08h",
                         e, t, r, ahb.seq_rdata[1], ahb.seq_rdata[2], ahb.seq_rdata[4], ahb.seq_rdata[5], low, high, ~high, low));
      end
    end

    // an engine's own error answer, then its next access a table write
    $display("table writes after an engine error");
    for (int e = 0; e < engines; e++) begin
      error_write(finger_reg(4 * e, F_GAIN_NOW), 3'd2, 32'h0bad_7000 | e, "write to F_GAIN_NOW before a table write");
      bus_write(table_addr(e, 1, 40, 0), 32'h5a00_0000 | e, OKAY, "table write after an engine error");
      error_write(finger_reg(4 * e + 3, F_DELAY), 3'd2, DELAY_MAX + 1, "delay above the maximum before a table write");
      bus_write(table_addr(e, 2, 41, 1), 32'h5a00_0100 | e, OKAY, "table write after an engine error");
      error_write(finger_reg(4 * e + 1, F_CODE_NOW), 3'd2, 32'h0bad_7100 | e, "write to F_CODE_NOW before a table read");
      expect_read(table_addr(e, 1, 40, 0), 32'h5a00_0000 | e, "table read after an engine error");
      expect_read(table_addr(e, 2, 41, 1), 32'h5a00_0100 | e, "table read after an engine error");
    end
    check_registers("after engine errors");

    // table access while the engine is idle, running, and just disabled
    $display("table access rules");
    row_low = table_addr(0, 1, 3, 0);
    row_high = table_addr(0, 1, 3, 1);
    other_row = table_addr(engines - 1, 2, 60, 1);
    error_write(finger_reg(0, F_DELAY), 3'd2, 32'h0, "delay of zero just before a table write");
    bus_write(row_low, 32'h0a0a_0001, OKAY, "table write, engine idle");
    bus_write(row_high, 32'h0b0b_0001, OKAY, "table write, engine idle");
    expect_read(row_low, 32'h0a0a_0001, "table read, engine idle");
    expect_read(row_high, 32'h0b0b_0001, "table read, engine idle");
    bus_write(finger_reg(0, F_DELAY), DELAY_MIN + 12345, OKAY, "finger 0 setup");
    bus_write(finger_reg(0, F_GAIN), 32'h0003_0005, OKAY, "finger 0 setup");
    bus_write(finger_reg(0, F_RATE), 32'h0, OKAY, "finger 0 setup");
    bus_write(finger_reg(0, F_CTRL), 32'h1, OKAY, "finger 0 setup");
    wait_window_position(32);
    identity_until = dut_sample + 96;
    ahb.seq_addr[0] = COMMIT;
    ahb.seq_wdata[0] = 0;
    ahb.seq_addr[1] = row_low;
    ahb.seq_wdata[1] = 32'h0a0a_0002;
    for (int i = 0; i < 2; i++) begin
      ahb.seq_write[i] = 1;
      ahb.seq_size[i] = 3'd2;
    end
    ahb.run(2);
    window_start = dut_sample - (dut_sample % 128) + 128;
    if (ahb.seq_result[0] != OKAY) fail($sformatf("COMMIT enabling finger 0 ended %s", result_name(ahb.seq_result[0])));
    if (ahb.seq_result[1] != OKAY)
      fail($sformatf("table write after the COMMIT that enables the engine, before its window start, ended %s", result_name(ahb.seq_result[1])));
    expect_read(row_low, 32'h0a0a_0002, "table before the enabling window start");

    wait_sample(window_start + 8);
    finger_started[0] = 1;
    error_write(row_low, 3'd2, 32'h0bad_5000, "table write while the engine runs");
    error_read(row_low, 3'd2, "table read while the engine runs");
    error_read(row_high, 3'd2, "table read while the engine runs");
    if (engines > 1) begin
      bus_write(other_row, 32'h0c0c_0001, OKAY, "table write to an idle engine");
      expect_read(other_row, 32'h0c0c_0001, "table read of an idle engine");
    end
    check_registers("while finger 0 runs");

    // the running finger shows its gain and code phase
    expect_read(finger_reg(0, F_GAIN_NOW), 32'h0003_0005, "F_GAIN_NOW with the gain loop off");
    read_start = dut_sample;
    bus_read(finger_reg(0, F_CODE_NOW), data, OKAY, "F_CODE_NOW");
    read_end = dut_sample;
    code_seen = 0;
    for (longint n = read_start - 4; n <= read_end + 4; n++) begin
      longint code_phase;
      code_phase = ((16 * n - (DELAY_MIN + 12345)) % CODE_MODULUS + CODE_MODULUS) % CODE_MODULUS;
      if (longint'(data) == code_phase) code_seen = 1;
    end
    if (!code_seen)
      fail($sformatf("F_CODE_NOW reads %0d, not 16 n - D for a sample n within four of %0d to %0d", data, read_start, read_end));

    // a table write in the transfer after the COMMIT that disables the engine
    wait_window_position(32);
    ahb.seq_addr[0] = finger_reg(0, F_CTRL);
    ahb.seq_wdata[0] = 0;
    ahb.seq_addr[1] = COMMIT;
    ahb.seq_wdata[1] = 0;
    ahb.seq_addr[2] = row_low;
    ahb.seq_wdata[2] = 32'h0bad_6000;
    for (int i = 0; i < 3; i++) begin
      ahb.seq_write[i] = 1;
      ahb.seq_size[i] = 3'd2;
    end
    ahb.run(3);
    window_start = dut_sample - (dut_sample % 128) + 128;
    shadow[finger_reg(0, F_CTRL) >> 2] = 0;
    if (ahb.seq_result[0] != OKAY || ahb.seq_result[1] != OKAY)
      fail($sformatf("disabling finger 0 ended %s and %s", result_name(ahb.seq_result[0]), result_name(ahb.seq_result[1])));
    if (ahb.seq_result[2] != ERROR)
      fail($sformatf("table write in the transfer after the disabling COMMIT ended %s, expected ERROR", result_name(ahb.seq_result[2])));
    error_read(row_low, 3'd2, "table read before the disabling window start");
    wait_sample(window_start + 4);
    identity_from = window_start + 4;
    identity_until = -1;
    bus_write(table_addr(0, 0, 9, 1), 32'h0a0a_0009, OKAY, "first table write after the refused read");
    expect_read(table_addr(0, 0, 9, 1), 32'h0a0a_0009, "first table write after the refused read");
    expect_read(row_low, 32'h0a0a_0002, "table after the refused write");
    bus_write(row_low, 32'h0a0a_0003, OKAY, "table write once the engine is idle");
    expect_read(row_low, 32'h0a0a_0003, "table write once the engine is idle");
    expect_read(row_high, 32'h0b0b_0001, "other half of the row");
    expect_read(finger_reg(0, F_GAIN_NOW), 32'h0003_0005, "F_GAIN_NOW of a stopped finger");

    wait_sample(dut_sample + 64);
    check_registers("at the end");
    expect_read(STATUS, 32'h2, "STATUS at the end");
  endtask

  // Cases in a comma-separated list, one after another, each from both resets
  task automatic test_case_list(string names);
    string name;
    int from;
    bit first;
    from = 0;
    first = 1;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != ",") continue;
      name = names.substr(from, i - 1);
      from = i + 1;
      if (name.len() == 0) continue;
      if (!first) begin
        rst_n = 0;
        front_end.stop();
        wait_core(16);
        #(period_ns / 4.0);
      end
      first = 0;
      $display("case run: %s", name);
      test_case(name, 0);
    end
  endtask

  // Far fingers enabled and committed while the divided clocks are still
  // stopped, so that the window start at sample 0 is their first.
  task automatic test_early();
    logic [31:0] code;
    int delay [16];
    int window_ends;

    initial_reset();
    wait_core(40);
    read_id();
    clear_shadow();
    front_end.make_random(seed, MAX_SAMPLES);
    res_mode = CHECK_IDENTITY;
    dsp_mode = CHECK_REFERENCE;

    // settle the far settings before the first strobe change
    code = next_random();
    bus_write(FAR_CODE, code, OKAY, "far code before the stream");
    for (int m = 0; m < fingers; m++) begin
      case (m)
        0: delay[m] = 0;
        1: delay[m] = 1;
        2: delay[m] = 127;
        3: delay[m] = 64;
        default: delay[m] = random_range(2, 126);
      endcase
      bus_write(far_reg(m, FAR_DELAY), delay[m], OKAY, "far delay before the stream");
      bus_write(far_reg(m, FAR_CTRL), 32'h1, OKAY, "far enable before the stream");
    end
    bus_write(COMMIT, 32'h0, OKAY, "COMMIT before the stream");
    expect_read(STATUS, 32'h0, "STATUS before the first strobe change");
    check_registers("far settings before the stream");

    // every far finger from sample 0, so with its first p = 0
    start_stream();
    for (int m = 0; m < fingers; m++) far_reference_start(m, code, delay[m], -1);
    wait_sample(4 * 128 + 40);
    for (int m = 0; m < fingers; m++) begin
      window_ends = (4 * 128 - 1 - delay[m]) / 128;
      if (ref_head[m] < 3 * window_ends)
        fail($sformatf("far finger %0d at delay %0d gave %0d results, expected %0d",
                       m, delay[m], ref_head[m], 3 * window_ends));
    end
    $display("far fingers enabled before the stream: %0d windows matched the bench despreader",
             ref_head[0] / 3);
    expect_read(STATUS, 32'h2, "STATUS at the end");
  endtask

  initial begin
    rst_n = 0;
    hresetn = 0;
    config_abort = 0;
    config_done = 0;
    config_position = 0;
    fingers = 8;
    engines = 2;
    expected_id = '0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    trace_dsp = $test$plusargs("trace_dsp");
    if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = MAX_FAILURES;
    if (!$value$plusargs("trace_until_ns=%f", trace_until_ns)) trace_until_ns = 0.0;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 3000.0;
    random_state = seed * 32'h9e37_79b9 + 1;
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us at sample %0d", timeout_us, dut_sample));
        finish_run();
      end
    join_none
    $display("run %s, seed %0d, clk_core period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_case("workload", 1);
      "drift":    test_case("drift", 0);
      "restart":  test_case("restart", 0);
      "resets":   test_resets(case_name == "" ? "workload" : case_name);
      "sweep":    test_sweep();
      "strobe":   test_strobe(case_name == "" ? "drift" : case_name);
      "ahb":      test_registers();
      "early":    test_early();
      "start_guard": start_guard.run();
      "case":     test_case_list(case_name);
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
