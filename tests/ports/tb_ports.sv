// Port tests of settings, table and reset rules
`timescale 1ns/1ps

module tb_ports;

  parameter int FINGERS = 8;

  localparam real CORE_PERIOD = 6.45;
  localparam real HCLK_PERIOD = 20.0;
  localparam int MAX_SAMPLES = 1 << 17;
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
  localparam int F_CODE_NOW = 7;
  localparam int FAR_CTRL = 0;
  localparam int FAR_DELAY = 1;
  localparam int DELAY_MIN = 131072;
  localparam logic [31:0] ID_VALUE = 32'h5043_4300 | FINGERS;

  // Name the master's results
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // Pick the finger settings
  localparam logic [31:0] CODE_FIRST = 32'h6B1C_3E95;
  localparam logic [31:0] FAR_FIRST = 32'h2D74_B9C1;
  localparam logic [31:0] GAIN_START = 32'h0000_0BB8;
  localparam logic [31:0] LOOPS_OFF_A = 32'h0016_0D00;
  localparam logic [31:0] GAIN_LOOP = 32'h0100_0000;
  localparam int OWN_DELAY [2] = '{DELAY_MIN + 500, DELAY_MIN + 3000};
  localparam int FIRST_RUN_WINDOW = 66;

  // Declare clocks and resets
  logic   clk_core;
  logic   hclk;
  logic   scan_clk;
  logic   rst_n;
  logic   hresetn;
  longint cycle;
  real    hclk_offset;

  // Declare the inputs of both blocks
  logic [11:0] fe_i;
  logic [11:0] fe_q;
  logic        fe_strobe;
  logic        mod_i;
  logic        mod_q;
  logic        mod_valid;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;

  // Declare block A's ports
  logic [15:0] scan_out_a;
  logic        phase_west_a;
  logic        phase_east_a;
  logic [11:0] res_i_a;
  logic [11:0] res_q_a;
  logic        res_valid_a;
  logic [15:0] dsp_i_a;
  logic [15:0] dsp_q_a;
  logic [3:0]  dsp_finger_a;
  logic [1:0]  dsp_tap_a;
  logic        dsp_valid_a;
  logic        hsel_a;
  logic [13:0] haddr_a;
  logic [1:0]  htrans_a;
  logic        hwrite_a;
  logic [2:0]  hsize_a;
  logic [31:0] hwdata_a;
  logic [31:0] hrdata_a;
  logic        hreadyout_a;
  logic        hresp_a;

  // Declare block B's ports
  logic [15:0] scan_out_b;
  logic        phase_west_b;
  logic        phase_east_b;
  logic [11:0] res_i_b;
  logic [11:0] res_q_b;
  logic        res_valid_b;
  logic [15:0] dsp_i_b;
  logic [15:0] dsp_q_b;
  logic [3:0]  dsp_finger_b;
  logic [1:0]  dsp_tap_b;
  logic        dsp_valid_b;
  logic        hsel_b;
  logic [13:0] haddr_b;
  logic [1:0]  htrans_b;
  logic        hwrite_b;
  logic [2:0]  hsize_b;
  logic [31:0] hwdata_b;
  logic [31:0] hrdata_b;
  logic        hreadyout_b;
  logic        hresp_b;

  initial begin
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  pcc #(.FINGERS(FINGERS)) dut_a (
    .clk_core (clk_core), .hclk (hclk), .scan_clk (scan_clk), .rst_n (rst_n), .hresetn (hresetn),
    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out_a),
    .fe_i (fe_i), .fe_q (fe_q), .fe_strobe (fe_strobe), .mod_i (mod_i), .mod_q (mod_q), .mod_valid (mod_valid),
    .phase_west (phase_west_a), .phase_east (phase_east_a),
    .res_i (res_i_a), .res_q (res_q_a), .res_valid (res_valid_a),
    .dsp_i (dsp_i_a), .dsp_q (dsp_q_a), .dsp_finger (dsp_finger_a), .dsp_tap (dsp_tap_a), .dsp_valid (dsp_valid_a),
    .hsel (hsel_a), .haddr (haddr_a), .htrans (htrans_a), .hwrite (hwrite_a), .hsize (hsize_a),
    .hwdata (hwdata_a), .hready (hreadyout_a), .hrdata (hrdata_a), .hreadyout (hreadyout_a), .hresp (hresp_a)
  );

  pcc #(.FINGERS(FINGERS)) dut_b (
    .clk_core (clk_core), .hclk (hclk), .scan_clk (scan_clk), .rst_n (rst_n), .hresetn (hresetn),
    .scan_mode (scan_mode), .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out_b),
    .fe_i (fe_i), .fe_q (fe_q), .fe_strobe (fe_strobe), .mod_i (mod_i), .mod_q (mod_q), .mod_valid (mod_valid),
    .phase_west (phase_west_b), .phase_east (phase_east_b),
    .res_i (res_i_b), .res_q (res_q_b), .res_valid (res_valid_b),
    .dsp_i (dsp_i_b), .dsp_q (dsp_q_b), .dsp_finger (dsp_finger_b), .dsp_tap (dsp_tap_b), .dsp_valid (dsp_valid_b),
    .hsel (hsel_b), .haddr (haddr_b), .htrans (htrans_b), .hwrite (hwrite_b), .hsize (hsize_b),
    .hwdata (hwdata_b), .hready (hreadyout_b), .hrdata (hrdata_b), .hreadyout (hreadyout_b), .hresp (hresp_b)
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

  pcc_tb_ahb master_a (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel_a), .haddr (haddr_a), .htrans (htrans_a),
    .hwrite (hwrite_a), .hsize (hsize_a), .hwdata (hwdata_a), .hrdata (hrdata_a),
    .hreadyout (hreadyout_a), .hresp (hresp_a)
  );

  pcc_tb_ahb master_b (
    .hclk (hclk), .hresetn (hresetn), .hsel (hsel_b), .haddr (haddr_b), .htrans (htrans_b),
    .hwrite (hwrite_b), .hsize (hsize_b), .hwdata (hwdata_b), .hrdata (hrdata_b),
    .hreadyout (hreadyout_b), .hresp (hresp_b)
  );

  tb_ports_monitor #(.MAX_SAMPLES(MAX_SAMPLES), .CORE_PERIOD(CORE_PERIOD)) monitor_a (
    .clk_core (clk_core), .rst_n (rst_n), .phase_west (phase_west_a),
    .res_i (res_i_a), .res_q (res_q_a), .res_valid (res_valid_a),
    .dsp_i (dsp_i_a), .dsp_q (dsp_q_a), .dsp_finger (dsp_finger_a), .dsp_tap (dsp_tap_a), .dsp_valid (dsp_valid_a)
  );

  tb_ports_monitor #(.MAX_SAMPLES(MAX_SAMPLES), .CORE_PERIOD(CORE_PERIOD)) monitor_b (
    .clk_core (clk_core), .rst_n (rst_n), .phase_west (phase_west_b),
    .res_i (res_i_b), .res_q (res_q_b), .res_valid (res_valid_b),
    .dsp_i (dsp_i_b), .dsp_q (dsp_q_b), .dsp_finger (dsp_finger_b), .dsp_tap (dsp_tap_b), .dsp_valid (dsp_valid_b)
  );

  // Keep the run state

  string       test;
  int unsigned seed;
  int unsigned random_state;
  int          failures;
  int          checks;
  real         timeout_us;
  string       code_file;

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
    if (failures <= 30) $display("FAIL %0.1f ns %s: %s", $realtime, test, text);
  endtask

  task automatic finish_run();
    int total;
    total = failures + monitor_a.failures + monitor_b.failures + master_a.failures + master_b.failures;
    $display("%s: %0d checks, %0d failed, ended at %0.1f us", test, checks, total, $realtime / 1000.0);
    if (total == 0 && checks > 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      if (checks == 0) $display("%s: no check was made", test);
      $display("TEST FAIL");
      $fatal(1, "%s failed", test);
    end

    // Hold the caller, since $finish ends the run only after this time step
    @(posedge clk_core);
  endtask

  // Drive the clocks

  initial begin
    clk_core = 0;
    cycle = 0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Lengthen the next low phase by a stretch set after a rising edge
  real hclk_stretch;

  initial begin
    hclk = 0;
    hclk_stretch = 0.0;
    if (!$value$plusargs("hclk_offset_ns=%f", hclk_offset)) hclk_offset = 1.7;
    #(hclk_offset);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      if (hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #(20.0);
      scan_clk = ~scan_clk;
    end
  end

  always @(negedge clk_core) cycle <= cycle + 1;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Pull both resets low together, then release them on an hclk edge
  task automatic initial_reset();
    rst_n = 1;
    hresetn = 1;
    #(0.5);
    rst_n = 0;
    hresetn = 0;
    while ($realtime < 160.0) @(posedge hclk);
    #(1.0);
    hresetn = 1;
    rst_n = 1;
    wait_core(40);
  endtask

  // Access either block

  function automatic logic [13:0] finger_reg(int f, int k);
    return 14'(32'h0100 + 32'h20 * f + 4 * k);
  endfunction

  function automatic logic [13:0] far_reg(int m, int k);
    return 14'(32'h0400 + 32'h10 * m + 4 * k);
  endfunction

  function automatic logic [13:0] table_addr(int e, int t, int r, int h);
    return 14'(32'h2000 + 32'h200 * (3 * e + t) + 8 * r + 4 * h);
  endfunction

  function automatic string block_name(int block);
    return block == 0 ? "A" : "B";
  endfunction

  function automatic string access_name(bit write_access);
    string name;
    name = write_access ? "write" : "read";
    return name;
  endfunction

  function automatic string result_name(int result);
    return master_a.result_name(result);
  endfunction

  task automatic access(int block, logic [13:0] addr, bit write, logic [31:0] wdata,
                        output logic [31:0] rdata, output int result);
    if (block == 0) master_a.access(addr, write, 3'd2, wdata, rdata, result);
    else master_b.access(addr, write, 3'd2, wdata, rdata, result);
  endtask

  task automatic write(int block, logic [13:0] addr, logic [31:0] data, string what);
    logic [31:0] unused;
    int result;
    access(block, addr, 1'b1, data, unused, result);
    if (result != OKAY)
      fail($sformatf("%s: block %s write 0x%08h to 0x%04h ended %s", what, block_name(block), data, addr, result_name(result)));
  endtask

  // Write both blocks in the same hclk cycles
  task automatic write_both(logic [13:0] addr, logic [31:0] data, string what);
    fork
      write(0, addr, data, what);
      write(1, addr, data, what);
    join
  endtask

  task automatic read_id();
    logic [31:0] data;
    int result;
    for (int block = 0; block < 2; block++) begin
      access(block, ID, 1'b0, '0, data, result);
      checks++;
      if (result != OKAY || data !== ID_VALUE)
        fail($sformatf("block %s ID reads 0x%08h (%s), expected 0x%08h", block_name(block), data, result_name(result), ID_VALUE));
    end
    $display("ID 0x%08h in both blocks, FINGERS %0d", ID_VALUE, FINGERS);
  endtask

  // Follow the stream at block A's ports

  function automatic logic [23:0] sample_word(longint n);
    return front_end.fe_word[n];
  endfunction

  task automatic wait_sample(longint n);
    while (monitor_a.sample < n) @(posedge hclk);
  endtask

  task automatic wait_shown(longint n);
    while (monitor_a.shown < n || monitor_b.shown < n) @(posedge hclk);
  endtask

  // Wait for the next sample at a window position
  task automatic wait_position(int position);
    longint target;
    target = monitor_a.sample - (monitor_a.sample % 128) + position;
    if (target <= monitor_a.sample) target += 128;
    wait_sample(target);
  endtask

  function automatic realtime capture_time(longint n);
    longint known;
    known = monitor_a.sample;
    return monitor_a.edge_time[known] + real'(n - known) * 4.0 * CORE_PERIOD;
  endfunction

  // Draw small samples so that no residual saturates
  task automatic make_stream();
    front_end.make_random(seed, MAX_SAMPLES);
    for (int n = 0; n < MAX_SAMPLES; n++) begin
      logic [11:0] value_i;
      logic [11:0] value_q;
      value_i = 12'(random_range(-800, 800));
      value_q = 12'(random_range(-800, 800));
      front_end.fe_word[n] = {value_q, value_i};
    end
  endtask

  task automatic start_stream();
    monitor_a.clear();
    monitor_b.clear();
    front_end.start(random_range(8, 15));
  endtask

  // Load tables and set own fingers

  // Give each row one dominant tap, which keeps every replica away from zero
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

  task automatic load_tables(int block);
    for (int t = 0; t < 3; t++)
      for (int r = 0; r < 64; r++)
        for (int h = 0; h < 2; h++)
          write(block, table_addr(0, t, r, h), table_word(t, r)[32 * h +: 32], "table load");
  endtask

  task automatic load_tables_both();
    $display("loading the tables of engine 0 in both blocks");
    fork
      load_tables(0);
      load_tables(1);
    join
  endtask

  task automatic own_finger_settings(int f, bit enable);
    write_both(finger_reg(f, F_DELAY), OWN_DELAY[f], "own finger setup");
    write_both(finger_reg(f, F_GAIN), GAIN_START, "own finger setup");
    write_both(finger_reg(f, F_FREQ), 32'h0, "own finger setup");
    write_both(finger_reg(f, F_PHASE), 32'h0, "own finger setup");
    write_both(finger_reg(f, F_RATE), 32'h0, "own finger setup");
    write_both(finger_reg(f, F_CTRL), 32'(enable), "own finger setup");
  endtask

  // Start both blocks with the stream running and engine 0 loaded
  task automatic common_start();
    initial_reset();
    read_id();
    make_stream();
    start_stream();
    load_tables_both();
    write_both(OWN_CODE, CODE_FIRST, "own code");
    write_both(FAR_CODE, FAR_FIRST, "far code");
    write_both(LOOP_A, LOOPS_OFF_A, "loop shifts");
    write_both(LOOP_B, 32'h0, "loops off");
  endtask

  // Count block B's residuals that differ from the received sample
  function automatic int replica_samples(longint from, longint last);
    int count;
    count = 0;
    for (longint n = from; n < last; n++)
      if (monitor_b.res_word[n] !== sample_word(n)) count++;
    return count;
  endfunction

  // Find the first residual that differs between the blocks, or -1
  function automatic longint first_difference(longint from, longint last);
    for (longint n = from; n < last; n++)
      if (monitor_a.res_word[n] !== monitor_b.res_word[n]) return n;
    return -1;
  endfunction

  function automatic int differences(longint from, longint last);
    int count;
    count = 0;
    for (longint n = from; n < last; n++)
      if (monitor_a.res_word[n] !== monitor_b.res_word[n]) count++;
    return count;
  endfunction

  // Compare the despread results of the blocks up to a sample
  task automatic compare_results(longint limit, string what);
    int count;
    count = 0;
    for (int k = 0; k < monitor_a.result_count || k < monitor_b.result_count; k++) begin
      bit in_a;
      bit in_b;
      in_a = k < monitor_a.result_count && monitor_a.result_at[k] <= limit;
      in_b = k < monitor_b.result_count && monitor_b.result_at[k] <= limit;
      if (!in_a && !in_b) break;
      checks++;
      if (in_a != in_b || monitor_a.result_at[k] != monitor_b.result_at[k]
          || monitor_a.result_finger[k] !== monitor_b.result_finger[k] || monitor_a.result_tap[k] !== monitor_b.result_tap[k]
          || monitor_a.result_value[k] !== monitor_b.result_value[k]) begin
        fail($sformatf("%s: despread result %0d differs: A finger %0d tap %0d 0x%08h at sample %0d, B finger %0d tap %0d 0x%08h at sample %0d",
                       what, k, monitor_a.result_finger[k], monitor_a.result_tap[k], monitor_a.result_value[k], monitor_a.result_at[k],
                       monitor_b.result_finger[k], monitor_b.result_tap[k], monitor_b.result_value[k], monitor_b.result_at[k]));
        return;
      end
      count++;
    end
    $display("%s: %0d despread results identical in both blocks", what, count);
  endtask

  // Plan the far fingers' settings per window

  bit          far_enable [2][16][MAX_WINDOWS];
  int          far_delay [2][16][MAX_WINDOWS];
  bit          far_restart [2][16][MAX_WINDOWS];
  logic [31:0] far_code [2][MAX_WINDOWS];

  task automatic clear_far_schedule();
    for (int block = 0; block < 2; block++)
      for (int w = 0; w < MAX_WINDOWS; w++) begin
        far_code[block][w] = '0;
        for (int m = 0; m < 16; m++) begin
          far_enable[block][m][w] = 0;
          far_delay[block][m][w] = 0;
          far_restart[block][m][w] = 0;
        end
      end
  endtask

  task automatic schedule_far(int block, int m, longint window, bit enable, int delay);
    for (longint w = window; w < MAX_WINDOWS; w++) begin
      far_enable[block][m][w] = enable;
      far_delay[block][m][w] = delay;
    end
  endtask

  task automatic schedule_far_code(int block, longint window, logic [31:0] code);
    for (longint w = window; w < MAX_WINDOWS; w++) far_code[block][w] = code;
  endtask

  function automatic logic [15:0] saturate_16(longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [23:0] residual(int block, longint n);
    return block == 0 ? monitor_a.res_word[n] : monitor_b.res_word[n];
  endfunction

  function automatic longint result_at(int block, int k);
    return block == 0 ? monitor_a.result_at[k] : monitor_b.result_at[k];
  endfunction

  // Name the swept COMMIT before a sample
  int    sweep_count;
  longint sweep_window [256];
  real   sweep_offset [256];

  int    sweep_wrong [256];

  function automatic int sweep_index(longint n);
    for (int k = sweep_count - 1; k >= 0; k--)
      if (n >= 128 * (sweep_window[k] - 1)) return k;
    return -1;
  endfunction

  function automatic string sweep_note(longint n);
    for (int k = sweep_count - 1; k >= 0; k--)
      if (n >= 128 * (sweep_window[k] - 1)) return $sformatf(" (swept COMMIT, data phase ending %0.2f core cycles from the capture of sample %0d)",
                                                          sweep_offset[k], 128 * sweep_window[k]);
    return "";
  endfunction

  task automatic count_sweep(longint n);
    int k;
    k = sweep_index(n);
    if (k >= 0) sweep_wrong[k]++;
  endtask

  // Check far finger m against the despreader of the specification
  // It follows the interface's rules for starts and is fed with the block's
  // own residuals, so a wrong replica cannot hide a wrong despreader.
  task automatic check_far(int block, int m, longint limit, string what);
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
    int wrong;
    int dropped;
    int result_count;

    // Work out the expected windows
    enabled = 0;
    waiting = 0;
    active = 0;
    delay = 0;
    dropped = 0;
    for (longint n = 0; n <= limit; n++) begin
      int p;
      int w;
      logic [23:0] word;
      w = int'(n / 128);
      if (n % 128 == 0) begin
        if (!far_enable[block][m][w]) begin
          waiting = 0;
          active = 0;
        end else if (!enabled || far_restart[block][m][w] || far_delay[block][m][w] != delay) begin
          if (active) dropped++;
          waiting = 1;
          active = 0;
        end
        enabled = far_enable[block][m][w];
        delay = far_delay[block][m][w];
      end
      if (!enabled) continue;
      p = int'((n - delay) % 128);
      if (p < 0) p += 128;
      if (waiting) begin
        if (p != 0) continue;
        waiting = 0;
        active = 1;
      end
      if (!active) continue;
      if (p == 0) begin
        for (int t = 0; t < 3; t++) begin
          acc_i[t] = 0;
          acc_q[t] = 0;
        end
      end
      word = residual(block, n);
      for (int t = 0; t < 3; t++) begin
        int position;
        position = t == 0 ? (p + 2) % 128 : (t == 1 ? p : (p + 126) % 128);
        if (far_code[block][w][position >> 2]) begin
          acc_i[t] -= longint'($signed(word[11:0]));
          acc_q[t] -= longint'($signed(word[23:12]));
        end else begin
          acc_i[t] += longint'($signed(word[11:0]));
          acc_q[t] += longint'($signed(word[23:12]));
        end
      end
      if (p == 127) begin
        for (int t = 0; t < 3; t++) begin
          window_end.push_back(n);
          window_value.push_back({saturate_16(acc_q[t] >>> 3), saturate_16(acc_i[t] >>> 3)});
        end
      end
    end

    // Match the block's results, each within 40 samples of its window end
    result_count = block == 0 ? monitor_a.result_count : monitor_b.result_count;
    for (int k = 0; k < result_count; k++)
      if ((block == 0 ? monitor_a.result_finger[k] : monitor_b.result_finger[k]) == 4'(m)) mine.push_back(k);
    taken = 0;
    matched = 0;
    wrong = 0;
    for (int k = 0; k < window_end.size(); k += 3) begin
      while (taken < mine.size() && result_at(block, mine[taken]) < window_end[k]) begin
        wrong++;
        count_sweep(result_at(block, mine[taken]));
        fail($sformatf("%s: block %s far finger %0d result at sample %0d, with no window ending in the 40 samples before it%s",
                       what, block_name(block), m, result_at(block, mine[taken]), sweep_note(result_at(block, mine[taken]))));
        taken++;
      end
      for (int t = 0; t < 3; t++) begin
        checks++;
        if (taken < mine.size() && result_at(block, mine[taken]) <= window_end[k] + 40) begin
          logic [1:0] tap;
          logic [31:0] value;
          tap = block == 0 ? monitor_a.result_tap[mine[taken]] : monitor_b.result_tap[mine[taken]];
          value = block == 0 ? monitor_a.result_value[mine[taken]] : monitor_b.result_value[mine[taken]];
          if (tap != 2'(t) || value !== window_value[k + t]) begin
            wrong++;
            count_sweep(window_end[k]);
            fail($sformatf("%s: block %s far finger %0d window ending at sample %0d expected tap %0d 0x%08h, got tap %0d 0x%08h at sample %0d%s",
                           what, block_name(block), m, window_end[k], t, window_value[k + t], tap, value,
                           result_at(block, mine[taken]), sweep_note(window_end[k])));
          end else begin
            matched++;
          end
          taken++;
        end else begin
          wrong++;
          count_sweep(window_end[k]);
          fail($sformatf("%s: block %s far finger %0d gave no tap %0d result for the window ending at sample %0d%s",
                         what, block_name(block), m, t, window_end[k], sweep_note(window_end[k])));
        end
      end
    end
    while (taken < mine.size()) begin
      if (result_at(block, mine[taken]) <= limit) begin
        wrong++;
        count_sweep(result_at(block, mine[taken]));
        fail($sformatf("%s: block %s far finger %0d result at sample %0d, with no window ending in the 40 samples before it%s",
                       what, block_name(block), m, result_at(block, mine[taken]), sweep_note(result_at(block, mine[taken]))));
      end
      taken++;
    end
    $display("%s: block %s far finger %0d, %0d windows expected, %0d results matched, %0d wrong, %0d partial windows dropped",
             what, block_name(block), m, window_end.size() / 3, matched, wrong, dropped);
    checks++;
    if (matched < 18) fail($sformatf("%s: block %s far finger %0d gave only %0d results", what, block_name(block), m, matched));
  endtask

  // Test refused table accesses to a running engine

  task automatic test_refused_table();
    longint start_window;
    longint limit;
    longint first;
    int refused;
    int replica;

    clear_far_schedule();
    common_start();
    own_finger_settings(0, 1);
    own_finger_settings(1, 0);
    write_both(far_reg(0, FAR_DELAY), 32'd57, "far finger setup");
    write_both(far_reg(0, FAR_CTRL), 32'h1, "far finger setup");
    wait_sample(128 * (FIRST_RUN_WINDOW - 1) + 40);
    write_both(COMMIT, 32'h0, "COMMIT enabling own finger 0 and far finger 0");
    start_window = FIRST_RUN_WINDOW;
    for (int block = 0; block < 2; block++) begin
      schedule_far(block, 0, start_window, 1, 57);
      schedule_far_code(block, start_window, FAR_FIRST);
    end
    $display("own finger 0 runs from sample %0d", 128 * start_window);
    wait_sample(128 * start_window + 40);

    refused = 0;
    for (int phase = 0; phase < 2; phase++) begin
      longint last;
      if (phase == 1) begin
        write_both(finger_reg(1, F_CTRL), 32'h1, "enable own finger 1");
        wait_position(40);
        write_both(COMMIT, 32'h0, "COMMIT enabling own finger 1");
        wait_sample(monitor_a.sample + 128);
        $display("own fingers 0 and 1 run from sample %0d", monitor_a.sample - monitor_a.sample % 128);
      end
      last = monitor_a.sample + 5 * 128;
      $display("reading and writing engine 0's tables in block A up to sample %0d", last);
      while (monitor_a.sample < last) begin
        logic [31:0] data;
        int result;
        int t;
        int r;
        int h;
        bit write_access;
        t = random_range(0, 2);
        r = random_range(0, 63);
        h = random_range(0, 1);
        write_access = next_random() % 2;
        access(0, table_addr(0, t, r, h), write_access, next_random(), data, result);
        checks++;
        if (result != ERROR)
          fail($sformatf("%s of 0x%04h while the engine runs ended %s, expected ERROR",
                         access_name(write_access), table_addr(0, t, r, h), result_name(result)));
        refused++;
      end
    end
    wait_sample(monitor_a.sample + 256);
    limit = monitor_a.shown < monitor_b.shown ? monitor_a.shown : monitor_b.shown;

    // Compare with the block that had no accesses
    $display("%0d table accesses in block A while the engine ran", refused);
    replica = replica_samples(128 * start_window + 32, limit);
    $display("block B: %0d of %0d residuals carry a replica", replica, limit - 128 * start_window - 32);
    checks++;
    if (replica < (limit - 128 * start_window - 32) * 9 / 10) fail("own finger 0 gives no replica, so the test shows nothing");
    first = first_difference(0, limit + 1);
    checks++;
    if (first >= 0) begin
      fail($sformatf("residual of sample %0d (window position %0d) is A (%0d, %0d), B (%0d, %0d); %0d residuals differ",
                     first, first % 128, $signed(monitor_a.res_word[first][11:0]), $signed(monitor_a.res_word[first][23:12]),
                     $signed(monitor_b.res_word[first][11:0]), $signed(monitor_b.res_word[first][23:12]), differences(0, limit + 1)));
    end else begin
      $display("residuals of samples 0 to %0d identical in both blocks", limit);
    end
    compare_results(limit - 48, "refused table accesses");
    check_far(1, 0, limit - 48, "refused table accesses");
  endtask

  // Time settings changes against the window start

  // End a write's first data-phase cycle at a given time
  // One longer hclk low phase puts the third hclk edge after this task's
  // return on the target. hclk is asynchronous to clk_core, so the block meets
  // every phase anyway.
  task automatic timed_write(int block, logic [13:0] addr, logic [31:0] data, realtime target, output bit late);
    @(posedge hclk);
    late = $realtime + 3.0 * HCLK_PERIOD > target;
    while (target - ($realtime + 3.0 * HCLK_PERIOD) >= HCLK_PERIOD) @(posedge hclk);
    if (!late) hclk_stretch = target - ($realtime + 3.0 * HCLK_PERIOD);
    write(block, addr, data, "timed write");
  endtask

  task automatic sweep_span(int low, int high);
    $display("sweeping the end of the COMMIT's first data-phase cycle from %0d to %0d core cycles around the clk_div4 edge that captures a window's first sample, in steps of 0.75",
             low, high);
    $display("the core performs a write about five core cycles after that end (interface, Clip flag)");
  endtask

  // Restart the given fingers in both blocks at the next window start
  task automatic align_blocks(logic [31:0] restart, output longint window);
    wait_position(40);
    window = monitor_a.sample / 128 + 1;
    write_both(COMMIT, restart, "COMMIT aligning the blocks");
    if (monitor_a.sample / 128 >= window) fail("bench: aligning COMMIT ran into the next window");
  endtask

  // Commit a new own code at window position 40 in block A
  task automatic own_code_case();
    longint aligned;
    longint window;
    longint first;
    longint limit;

    write_both(OWN_CODE, CODE_FIRST, "own code");
    align_blocks(32'h3, aligned);
    wait_sample(128 * (aligned + 1) + 20);
    window = aligned + 1;
    write(0, OWN_CODE, ~CODE_FIRST, "new own code, pending");
    wait_sample(128 * window + 40);
    write(0, COMMIT, 32'h0, "COMMIT of the own code");
    if (monitor_a.sample / 128 != window) fail("bench: own code COMMIT left its window");
    wait_shown(128 * (window + 2));
    limit = 128 * (window + 2);
    first = first_difference(128 * aligned, limit);
    checks++;
    if (first < 0) begin
      fail("the committed own code never changed the residual");
    end else if (first != 128 * (window + 1)) begin
      fail($sformatf("own code COMMIT at window position 40 of window %0d: residuals differ first at sample %0d (window %0d position %0d), expected exactly at the next window start, sample %0d (interface, Pending and active settings)",
                     window, first, first / 128, first % 128, 128 * (window + 1)));
    end else begin
      $display("own code: first change at sample %0d, the window start after the COMMIT", first);
    end
    write_both(OWN_CODE, CODE_FIRST, "own code back");
  endtask

  // Sweep a loop setting's COMMIT, with a restart of own finger 1, across a window start
  task automatic loop_case(string what, logic [13:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                           logic [13:0] other_addr, logic [31:0] other, int low, int high);
    int swept;
    int failed;
    swept = 0;
    failed = 0;
    sweep_span(low, high);
    for (int step = 0; low + 0.1 + 0.75 * step <= high; step++) begin
      longint aligned;
      longint window;
      longint first;
      longint limit;
      real offset;
      bit late;

      write_both(addr, old_value, "loop setting");
      write_both(other_addr, other, "loop setting");
      align_blocks(32'h3, aligned);
      window = aligned + 1;
      write(0, addr, new_value, "new loop setting, pending");
      wait_sample(128 * window - 12);
      offset = low + 0.1 + 0.75 * step;
      timed_write(0, COMMIT, 32'h2, capture_time(128 * window) + offset * CORE_PERIOD, late);
      if (late) begin
        fail($sformatf("bench: %s COMMIT for %0.2f core cycles started late", what, offset));
        continue;
      end
      wait_shown(128 * (window + 1) + 72);
      limit = 128 * (window + 1) + 72;
      first = first_difference(128 * aligned, limit);
      swept++;
      checks++;
      if (first < 0) begin
        fail($sformatf("%s, data phase ending %0.1f core cycles from the capture of sample %0d: own finger 1 never restarted",
                       what, offset, 128 * window));
        failed++;
      end else if (first % 128 != 0 || first < 128 * window || first > 128 * (window + 1)) begin
        fail($sformatf("%s, data phase ending %0.1f core cycles from the capture of sample %0d: residuals differ first at sample %0d (window %0d position %0d), expected a window start, %0d or %0d (interface, Pending and active settings)",
                       what, offset, 128 * window, first, first / 128, first % 128, 128 * window, 128 * (window + 1)));
        failed++;
      end else begin
        $display("%s, data phase ending %5.1f core cycles from the capture of sample %0d: acts at window %0d",
                 what, offset, 128 * window, first / 128);
      end
    end
    $display("%s: %0d COMMIT times swept, %0d failed", what, swept, failed);
  endtask

  task automatic test_own_settings();
    int low;
    int high;
    clear_far_schedule();
    common_start();
    own_finger_settings(0, 1);
    own_finger_settings(1, 1);
    wait_sample(128 * (FIRST_RUN_WINDOW - 1) + 40);
    write_both(COMMIT, 32'h0, "COMMIT enabling own fingers 0 and 1");
    wait_sample(128 * FIRST_RUN_WINDOW + 40);
    $display("own fingers 0 and 1 run from sample %0d", 128 * FIRST_RUN_WINDOW);
    checks++;
    if (replica_samples(128 * FIRST_RUN_WINDOW + 32, monitor_b.shown) < 4)
      fail("own fingers give no replica, so the test shows nothing");
    if (!$value$plusargs("low=%d", low)) low = -24;
    if (!$value$plusargs("high=%d", high)) high = 4;

    $display("own code committed at window position 40");
    own_code_case();

    $display("LOOP_B gain loop on, committed with a restart of own finger 1");
    loop_case("LOOP_B", LOOP_B, 32'h0, GAIN_LOOP, LOOP_A, 32'h0016_0D00, low, high);

    $display("LOOP_A mu from 20 to 0 with the gain loop on, committed with a restart of own finger 1");
    loop_case("LOOP_A", LOOP_A, 32'h0016_0D14, 32'h0016_0D00, LOOP_B, GAIN_LOOP, low, high);
  endtask

  // Test far and own settings changed by one COMMIT

  task automatic test_one_commit();
    localparam int DELAY_OLD = 57;
    localparam int DELAY_NEW = 90;
    int low;
    int high;
    int swept;
    int failed;
    longint limit;

    clear_far_schedule();
    common_start();
    own_finger_settings(0, 1);
    write_both(far_reg(0, FAR_DELAY), DELAY_OLD, "far finger setup");
    write_both(far_reg(0, FAR_CTRL), 32'h1, "far finger setup");
    wait_sample(128 * (FIRST_RUN_WINDOW - 1) + 40);
    write_both(COMMIT, 32'h0, "COMMIT enabling own finger 0 and far finger 0");
    for (int block = 0; block < 2; block++) begin
      schedule_far(block, 0, FIRST_RUN_WINDOW, 1, DELAY_OLD);
      schedule_far_code(block, FIRST_RUN_WINDOW, FAR_FIRST);
    end
    wait_sample(128 * FIRST_RUN_WINDOW + 40);
    $display("own finger 0 and far finger 0 run from sample %0d", 128 * FIRST_RUN_WINDOW);
    if (!$value$plusargs("low=%d", low)) low = -25;
    if (!$value$plusargs("high=%d", high)) high = 5;

    swept = 0;
    failed = 0;
    sweep_span(low, high);
    for (int step = 0; low + 0.1 + 0.75 * step <= high; step++) begin
      longint aligned;
      longint window;
      longint first;
      real offset;
      bit late;

      write_both(far_reg(0, FAR_DELAY), DELAY_OLD, "far delay back");
      align_blocks(32'h0001_0001, aligned);
      for (int block = 0; block < 2; block++) begin
        schedule_far(block, 0, aligned, 1, DELAY_OLD);
        far_restart[block][0][aligned] = 1;
      end
      window = aligned + 1;
      write(0, far_reg(0, FAR_DELAY), DELAY_NEW, "new far delay, pending");
      wait_sample(128 * window - 12);
      offset = low + 0.1 + 0.75 * step;
      sweep_window[sweep_count] = window;
      sweep_offset[sweep_count] = offset;
      sweep_count++;
      timed_write(0, COMMIT, 32'h1, capture_time(128 * window) + offset * CORE_PERIOD, late);
      if (late) begin
        fail($sformatf("bench: COMMIT for %0.2f core cycles started late", offset));
        continue;
      end
      wait_shown(128 * (window + 1) + 40);
      first = first_difference(128 * aligned, 128 * (window + 1) + 40);
      swept++;
      checks++;
      if (first < 0 || first % 128 != 0 || first < 128 * window || first > 128 * (window + 1)) begin
        fail($sformatf("data phase ending %0.1f core cycles from the capture of sample %0d: own finger 0 restart shows first at sample %0d, expected sample %0d or %0d",
                       offset, 128 * window, first, 128 * window, 128 * (window + 1)));
        failed++;
        schedule_far(0, 0, window, 1, DELAY_NEW);
      end else begin
        schedule_far(0, 0, first / 128, 1, DELAY_NEW);
        $display("data phase ending %5.1f core cycles from the capture of sample %0d: own finger 0 restarts at window %0d",
                 offset, 128 * window, first / 128);
      end
      wait_sample(128 * (window + 2));
    end
    wait_sample(monitor_a.sample + 200);
    limit = (monitor_a.shown < monitor_b.shown ? monitor_a.shown : monitor_b.shown) - 48;

    // Check that far finger 0 changed its delay where own finger 0 restarted
    $display("%0d COMMIT times swept", swept);
    check_far(1, 0, limit, "far finger without changes");
    for (int k = 0; k < sweep_count; k++) sweep_wrong[k] = 0;
    check_far(0, 0, limit, "far delay with the own restart");
    for (int k = 0; k < sweep_count; k++)
      $display("data phase ending %5.2f core cycles from the capture of sample %0d: %s",
               sweep_offset[k], 128 * sweep_window[k],
               sweep_wrong[k] == 0 ? "far change and own restart at one window start" : $sformatf("%0d far results wrong", sweep_wrong[k]));
  endtask

  // Test repeated far restarts in one window

  task automatic test_double_restart();
    localparam int DELAY_RESTARTED = 73;
    localparam int DELAY_OTHER = 45;
    longint start_window;
    longint limit;
    longint first;
    logic [31:0] code;

    clear_far_schedule();
    initial_reset();
    read_id();
    make_stream();
    start_stream();
    write_both(FAR_CODE, FAR_FIRST, "far code");
    write_both(far_reg(0, FAR_DELAY), DELAY_OTHER, "far finger setup");
    write_both(far_reg(0, FAR_CTRL), 32'h1, "far finger setup");
    write_both(far_reg(1, FAR_DELAY), DELAY_RESTARTED, "far finger setup");
    write_both(far_reg(1, FAR_CTRL), 32'h1, "far finger setup");
    wait_position(20);
    start_window = monitor_a.sample / 128 + 1;
    write_both(COMMIT, 32'h0, "COMMIT enabling far fingers 0 and 1");
    for (int block = 0; block < 2; block++) begin
      schedule_far(block, 0, start_window, 1, DELAY_OTHER);
      schedule_far(block, 1, start_window, 1, DELAY_RESTARTED);
      schedule_far_code(block, start_window, FAR_FIRST);
    end
    $display("far fingers 0 and 1 run from window %0d", start_window);

    code = FAR_FIRST;
    for (int round = 0; round < 6; round++) begin
      int count;
      longint window;
      count = 2 + round % 2;
      wait_sample(128 * (start_window + 3 + 4 * round) + 2);
      window = monitor_a.sample / 128;
      code = next_random();
      write_both(FAR_CODE, code, "new far code, pending");
      wait_sample(128 * window + 10 + 2 * round);
      fork
        for (int k = 0; k < count; k++) write(0, COMMIT, 32'h0002_0000, "COMMIT restarting far finger 1");
        write(1, COMMIT, 32'h0002_0000, "COMMIT restarting far finger 1");
      join
      checks++;
      if (monitor_a.sample / 128 != window) fail("bench: the COMMITs left their window");
      $display("window %0d: %0d COMMITs restarting far finger 1 in block A, one in block B, far code 0x%08h",
               window, count, code);
      for (int block = 0; block < 2; block++) begin
        far_restart[block][1][window + 1] = 1;
        schedule_far_code(block, window + 1, code);
      end
    end
    wait_sample(monitor_a.sample + 4 * 128);
    limit = (monitor_a.shown < monitor_b.shown ? monitor_a.shown : monitor_b.shown) - 48;

    first = first_difference(0, limit + 1);
    checks++;
    if (first >= 0) fail($sformatf("residual of sample %0d differs between the blocks with no own finger", first));
    check_far(1, 1, limit, "one COMMIT");
    check_far(1, 0, limit, "one COMMIT");
    compare_results(limit, "two or three COMMITs against one");
    check_far(0, 1, limit, "two or three COMMITs");
    check_far(0, 0, limit, "two or three COMMITs");
  endtask

  // Test an own finger committed before the divided clocks start

  localparam int EARLY_DELAY = 222287;
  logic [31:0] code_now [1024];

  task automatic test_early_own();
    int reads;
    for (int n = 0; n < 1024; n++) code_now[n] = 32'hffff_ffff;
    if (!$value$plusargs("code_file=%s", code_file)) begin
      fail("no +code_file with the model's code phases");
      return;
    end
    $readmemh(code_file, code_now);
    if (code_now[511] === 32'hffff_ffff || $isunknown(code_now[511])) begin
      fail($sformatf("%s holds fewer than 512 code phases", code_file));
      return;
    end
    initial_reset();
    read_id();
    make_stream();
    load_tables_both();
    write(0, finger_reg(0, F_DELAY), EARLY_DELAY, "own finger 0 before the stream");
    write(0, finger_reg(0, F_RATE), 32'h7FFF, "own finger 0 before the stream");
    write(0, finger_reg(0, F_GAIN), 32'h0, "own finger 0 before the stream");
    write(0, finger_reg(0, F_CTRL), 32'h1, "own finger 0 before the stream");
    write(0, COMMIT, 32'h0, "COMMIT before the stream");

    // Start the stream about 100 core cycles after the COMMIT
    // The finger reads delay-line words that were never written, so its
    // replica is unknown in four states even at a gain of 0.
    monitor_a.clear();
    monitor_b.clear();
    monitor_a.unknown_allowed = 1;
    front_end.start(96);
    reads = 0;
    for (int k = 0; k < 6; k++) begin
      longint read_start;
      longint read_end;
      logic [31:0] data;
      int result;
      bit seen;
      wait_sample(70 + 80 * k);
      read_start = monitor_a.sample;
      access(0, finger_reg(0, F_CODE_NOW), 1'b0, '0, data, result);
      read_end = monitor_a.sample;
      seen = 0;
      for (longint n = read_start - 4; n <= read_end + 4; n++)
        if (n >= 0 && n < 1024 && data === code_now[n]) seen = 1;
      checks++;
      reads++;
      if (result != OKAY || !seen)
        fail($sformatf("F_CODE_NOW read over samples %0d to %0d gives 0x%08h (%s); the model gives 0x%08h at sample %0d for a start at sample 0",
                       read_start, read_end, data, result_name(result), code_now[read_start], read_start));
      else
        $display("F_CODE_NOW over samples %0d to %0d: 0x%08h, as the model gives for a start at sample 0", read_start, read_end, data);
    end
    $display("%0d reads of F_CODE_NOW", reads);
  endtask

  // Test rst_n alone during an access

  task automatic test_rst_access();
    int outcomes [2][3];
    int phases [10];
    for (int k = 0; k < 10; k++) phases[k] = 0;
    for (int w = 0; w < 2; w++) for (int k = 0; k < 3; k++) outcomes[w][k] = 0;
    initial_reset();
    read_id();
    for (int write_access = 0; write_access < 2; write_access++) begin
      for (int step = 0; step <= 8; step++) begin
        real cut;
        cut = 2.0 + 0.25 * step;
        for (int shift = 0; shift < 10; shift++) begin
          logic [31:0] data;
          int result;
          realtime data_end;
          real phase;
          string read_note;
          read_note = "";
          if (!write_access) read_note = $sformatf(", or OKAY with 0x%08h", ID_VALUE);
          wait_hclk(shift + 1);
          fork
            access(0, ID, write_access[0], 32'h1234_5678, data, result);
            begin
              wait_hclk(3);
              data_end = $realtime;
              #(cut * HCLK_PERIOD);
              rst_n = 0;
              #(16.5 * CORE_PERIOD);
              rst_n = 1;
            end
          join
          phase = (data_end - CORE_PERIOD / 2.0) / CORE_PERIOD;
          phase = phase - $floor(phase);
          phases[int'($floor(phase * 10.0))]++;
          checks++;
          if (result == ERROR) begin
            outcomes[write_access][0]++;
          end else if (result == OKAY && !write_access && data === ID_VALUE) begin
            outcomes[write_access][1]++;
          end else begin
            outcomes[write_access][2]++;
            fail($sformatf("%s of ID cut by rst_n %0.2f hclk cycles after its first data-phase cycle (core phase %0.2f) ended %s with 0x%08h; expected ERROR%s (interface, Resets)",
                           access_name(write_access), cut, phase, result_name(result), data, read_note));
          end

          // Read ID again once the start guard has passed
          wait_core(40);
          access(0, ID, 1'b0, '0, data, result);
          checks++;
          if (result != OKAY || data !== ID_VALUE)
            fail($sformatf("read of ID after the cut ended %s with 0x%08h", result_name(result), data));
        end
      end
      $display("%s of ID cut by rst_n: %0d ERROR, %0d OKAY with the ID, %0d wrong",
               access_name(write_access), outcomes[write_access][0], outcomes[write_access][1], outcomes[write_access][2]);
    end
    $display("cuts per tenth of a core cycle of the data phase's end: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             phases[0], phases[1], phases[2], phases[3], phases[4], phases[5], phases[6], phases[7], phases[8], phases[9]);
  endtask

  // Test the window at which a COMMIT acts near a window start

  localparam int BOUND_POINTS = 1024;
  localparam int BOUND_DELAY [2] = '{57, 90};

  int  bound_count;
  real bound_offset [BOUND_POINTS];
  int  bound_run [BOUND_POINTS];
  int  bound_own [BOUND_POINTS];
  int  bound_far [BOUND_POINTS];

  // Note when each block's COMMIT write ends its first data-phase cycle
  bit      commit_due [2] = '{0, 0};
  realtime commit_end [2] = '{0.0, 0.0};

  always @(posedge hclk) begin
    if (commit_due[0]) commit_end[0] = $realtime;
    if (commit_due[1]) commit_end[1] = $realtime;
    commit_due[0] = hsel_a === 1'b1 && htrans_a === 2'b10 && hwrite_a === 1'b1 && haddr_a === COMMIT && hreadyout_a === 1'b1;
    commit_due[1] = hsel_b === 1'b1 && htrans_b === 2'b10 && hwrite_b === 1'b1 && haddr_b === COMMIT && hreadyout_b === 1'b1;
  end

  // Write COMMIT to both blocks with their first data-phase cycle ending at a given time
  task automatic timed_commit(logic [31:0] data_a, logic [31:0] data_b, realtime target, output bit late);
    @(posedge hclk);
    late = $realtime + 3.0 * HCLK_PERIOD > target;
    while (target - ($realtime + 3.0 * HCLK_PERIOD) >= HCLK_PERIOD) @(posedge hclk);
    if (!late) hclk_stretch = target - ($realtime + 3.0 * HCLK_PERIOD);
    fork
      write(0, COMMIT, data_a, "timed COMMIT");
      write(1, COMMIT, data_b, "timed COMMIT");
    join
  endtask

  // Count block B's results of far finger m for the window that ends at a sample
  function automatic int window_results(int m, longint window_end);
    int count;
    count = 0;
    for (int k = 0; k < monitor_b.result_count; k++)
      if (monitor_b.result_finger[k] == 4'(m) && monitor_b.result_at[k] >= window_end && monitor_b.result_at[k] <= window_end + 40)
        count++;
    return count;
  endfunction

  // Restart both blocks with rst_n and a new stream, keeping the tables
  task automatic restart_stream();
    front_end.stop();
    rst_n = 0;
    wait_core(20);
    rst_n = 1;
    wait_core(20);
    start_stream();
    write_both(OWN_CODE, CODE_FIRST, "own code");
    write_both(FAR_CODE, FAR_FIRST, "far code");
    write_both(LOOP_A, LOOPS_OFF_A, "loop shifts");
    write_both(LOOP_B, 32'h0, "loops off");
  endtask

  // Sweep one grid of offsets; block A restarts own finger 0, block B changes far finger 0's delay
  // Both COMMITs end their data phases on the same hclk edge, so the own and
  // far sweeps meet exactly the same offsets.
  task automatic bound_sweep(int run, real shift, int low, int high);
    int delay_now;
    int delay_next;
    longint aligned;
    longint limit;

    clear_far_schedule();
    sweep_count = 0;
    if (run == 0) common_start();
    else restart_stream();
    own_finger_settings(0, 1);
    write_both(far_reg(0, FAR_DELAY), BOUND_DELAY[0], "far finger setup");
    write_both(far_reg(0, FAR_CTRL), 32'h1, "far finger setup");
    wait_sample(128 * (FIRST_RUN_WINDOW - 1) + 40);
    write_both(COMMIT, 32'h0, "COMMIT enabling own finger 0 and far finger 0");
    for (int block = 0; block < 2; block++) begin
      schedule_far(block, 0, FIRST_RUN_WINDOW, 1, BOUND_DELAY[0]);
      schedule_far_code(block, FIRST_RUN_WINDOW, FAR_FIRST);
    end
    wait_sample(128 * FIRST_RUN_WINDOW + 40);
    checks++;
    if (replica_samples(128 * FIRST_RUN_WINDOW + 32, monitor_b.shown) < 4)
      fail("own finger 0 gives no replica, so a restart would show nothing");
    $display("run %0d: hclk edges at %0.3f, %0.3f, %0.3f and %0.3f of a core cycle after a core edge, offsets from %0.3f to %0d core cycles",
             run, shift, shift + 0.25, shift + 0.5, shift + 0.75, low + shift, high);

    delay_now = BOUND_DELAY[0];
    align_blocks(32'h1, aligned);
    for (int step = 0; low + shift + 0.25 * step <= high; step++) begin
      longint window;
      longint first;
      real offset;
      real measured;
      bit late;
      int own;
      int far;
      int results;

      window = aligned + 1;
      offset = low + shift + 0.25 * step;
      delay_next = delay_now == BOUND_DELAY[0] ? BOUND_DELAY[1] : BOUND_DELAY[0];
      write(1, far_reg(0, FAR_DELAY), delay_next, "new far delay, pending");
      wait_sample(128 * window - 14);
      sweep_window[sweep_count] = window;
      sweep_offset[sweep_count] = offset;
      sweep_count++;
      timed_commit(32'h1, 32'h0, capture_time(128 * window) + offset * CORE_PERIOD, late);
      if (late) begin
        fail($sformatf("bench: COMMIT for %0.3f core cycles started late", offset));
        break;
      end
      wait_sample(128 * (window + 1) + 36);

      // Check the offset at the ports
      measured = (commit_end[0] - monitor_a.edge_time[128 * window]) / CORE_PERIOD;
      checks++;
      if (commit_end[1] != commit_end[0] || measured < offset - 0.001 || measured > offset + 0.001)
        fail($sformatf("bench: COMMIT data phases end at %0.3f and %0.3f ns, %0.4f core cycles from the capture of sample %0d, planned %0.4f",
                       commit_end[0], commit_end[1], measured, 128 * window, offset));

      // Find the own restart in block A
      first = first_difference(128 * aligned, 128 * (window + 1) + 32);
      own = first == 128 * window ? 0 : (first == 128 * (window + 1) ? 1 : -1);
      checks++;
      if (own < 0)
        fail($sformatf("run %0d, offset %0.3f: own finger 0 restart shows first at sample %0d, expected sample %0d or %0d",
                       run, offset, first, 128 * window, 128 * (window + 1)));

      // Find the far delay change in block B from its dropped window
      results = window_results(0, 128 * window + delay_now - 1);
      far = results == 0 ? 0 : (results == 3 ? 1 : -1);
      checks++;
      if (far < 0)
        fail($sformatf("run %0d, offset %0.3f: far finger 0 gave %0d results for the window ending at sample %0d, expected 0 or 3",
                       run, offset, results, 128 * window + delay_now - 1));
      schedule_far(1, 0, window + (far < 0 ? 0 : far), 1, delay_next);
      delay_now = delay_next;

      checks++;
      if (own != far)
        fail($sformatf("run %0d, offset %0.3f: own restart in block A at window %0d, far delay change in block B at window %0d",
                       run, offset, window + own, window + far));
      if (bound_count == BOUND_POINTS) begin
        fail("bench: more offsets than the record holds");
      end else begin
        bound_offset[bound_count] = offset;
        bound_run[bound_count] = run;
        bound_own[bound_count] = own;
        bound_far[bound_count] = far;
        bound_count++;
      end
      $display("run %0d, data phase ending %7.3f core cycles from the capture of sample %0d: own restart at window %s, far change at window %s",
               run, offset, 128 * window, own < 0 ? "?" : (own == 0 ? "k" : "k+1"), far < 0 ? "?" : (far == 0 ? "k" : "k+1"));
      align_blocks(32'h1, aligned);
    end

    // Check every far result of the run against the schedule found
    wait_sample(monitor_a.sample + 200);
    limit = (monitor_a.shown < monitor_b.shown ? monitor_a.shown : monitor_b.shown) - 48;
    check_far(1, 0, limit, $sformatf("run %0d, far delay changes", run));
    check_far(0, 0, limit, $sformatf("run %0d, far finger without changes", run));
  endtask

  // Report where a set of runs acts at window k and at k+1
  task automatic bound_span(int run, string what);
    real last_k;
    real first_next;
    real below;
    real above;
    int found;
    last_k = -1.0e9;
    first_next = 1.0e9;
    for (int k = 0; k < bound_count; k++) begin
      if (run >= 0 && bound_run[k] != run) continue;
      if (bound_own[k] == 0 && bound_far[k] == 0 && bound_offset[k] > last_k) last_k = bound_offset[k];
      if (bound_own[k] != 0 || bound_far[k] != 0)
        if (bound_offset[k] < first_next) first_next = bound_offset[k];
    end

    // Find the sweep points on either side of the uncertain span
    below = -1.0e9;
    above = 1.0e9;
    found = 0;
    for (int k = 0; k < bound_count; k++) begin
      if (run >= 0 && bound_run[k] != run) continue;
      found++;
      if (bound_offset[k] < first_next && bound_offset[k] > below) below = bound_offset[k];
      if (bound_offset[k] > last_k && bound_offset[k] < above) above = bound_offset[k];
    end
    if (found == 0) return;
    $display("%s: always window k up to %0.3f, always window k+1 from %0.3f, span %0.3f core cycles between",
             what, below, above, above - below);
  endtask

  task automatic test_commit_bound();
    int runs;
    int low;
    int high;
    int bound_now;
    int bound_next;
    int violations;
    int at_window;
    int at_next;
    int found_now;
    int found_next;
    real last_k;
    real first_next;

    if (!$value$plusargs("runs=%d", runs)) runs = 4;
    if (!$value$plusargs("low=%d", low)) low = -31;
    if (!$value$plusargs("high=%d", high)) high = 6;
    if (!$value$plusargs("commit_bound_n=%d", bound_now)) bound_now = 19;
    if (!$value$plusargs("commit_bound_m=%d", bound_next)) bound_next = 17;
    bound_count = 0;
    $display("sweeping the end of the COMMIT's first data-phase cycle from %0d to %0d core cycles around the clk_div4 edge that captures a window's first sample, in steps of 0.25, %0d runs",
             low, high, runs);
    for (int run = 0; run < runs; run++) begin
      bound_sweep(run, 0.02 + 0.25 * run / runs, low, high);
      bound_span(run, $sformatf("run %0d", run));
    end
    bound_span(-1, "all runs");

    // Check the rule at every offset
    violations = 0;
    at_window = 0;
    at_next = 0;
    last_k = -1.0e9;
    first_next = 1.0e9;
    for (int k = 0; k < bound_count; k++) begin
      checks++;
      if (bound_own[k] == 0 && bound_far[k] == 0) begin
        at_window++;
        if (bound_offset[k] > last_k) last_k = bound_offset[k];
      end else if (bound_offset[k] < first_next) begin
        first_next = bound_offset[k];
      end
      if (bound_offset[k] <= -bound_now && (bound_own[k] != 0 || bound_far[k] != 0)) begin
        violations++;
        fail($sformatf("run %0d, offset %0.3f: own restart at %s, far change at %s, expected window k for %0d core cycles or more before",
                       bound_run[k], bound_offset[k], bound_own[k] == 0 ? "k" : "k+1", bound_far[k] == 0 ? "k" : "k+1", bound_now));
      end
      if (bound_offset[k] >= -bound_next && (bound_own[k] != 1 || bound_far[k] != 1)) begin
        violations++;
        fail($sformatf("run %0d, offset %0.3f: own restart at %s, far change at %s, expected window k+1 for %0d core cycles or fewer before",
                       bound_run[k], bound_offset[k], bound_own[k] == 0 ? "k" : "k+1", bound_far[k] == 0 ? "k" : "k+1", bound_next));
      end
      if (bound_own[k] == 1 && bound_far[k] == 1) at_next++;
    end
    checks++;
    if (at_window == 0 || at_next == 0)
      fail($sformatf("the sweep found %0d offsets acting at window k and %0d at k+1, so it shows no bound", at_window, at_next));
    $display("%0d offsets: %0d at window k, %0d at window k+1, %0d against the rule; last at k %0.3f, first at k+1 %0.3f",
             bound_count, at_window, at_next, violations, last_k, first_next);

    // Round the bounds outward from the swept points on either side of the step
    // The step sits at a core edge, where the synchronizer may resolve either
    // way, so each bound keeps the whole core cycle on its side of the step.
    found_now = int'($ceil(-last_k));
    found_next = int'($floor(-first_next));
    $display("bounds found: window k from %0d core cycles before, window k+1 from %0d core cycles before",
             found_now, found_next);
    checks++;
    if (found_now != bound_now || found_next != bound_next)
      fail($sformatf("the sweep gives the bounds %0d and %0d core cycles, the stated ones are %0d and %0d",
                     found_now, found_next, bound_now, bound_next));
    $display("commit_bound: a COMMIT whose first data-phase cycle ends %0d core cycles or more before the clk_div4 edge that captures a window's first sample acts at that window; one ending %0d or fewer before it, or after it, acts at the next",
             bound_now, bound_next);
  endtask

  // Test the latest end of a read that rst_n cuts and that still ends OKAY

  longint hclk_edges = 0;

  always @(posedge hclk) hclk_edges++;

  task automatic test_rst_okay_bound();
    int bound;
    int latest;
    int okay_at [8];
    int error_at [8];
    int phase_okay [10];
    int phase_latest [10];
    int phase_error [10];
    int uncut;
    int shift_okay;
    int shift_error;
    real okay_fall_earliest;
    real okay_fall_latest;
    real error_fall_earliest;
    real error_fall_latest;
    if (!$value$plusargs("rst_okay_bound=%d", bound)) bound = 3;
    for (int k = 0; k < 8; k++) begin
      okay_at[k] = 0;
      error_at[k] = 0;
    end
    for (int k = 0; k < 10; k++) begin
      phase_okay[k] = 0;
      phase_latest[k] = 0;
      phase_error[k] = 0;
    end
    latest = 0;
    uncut = 0;
    okay_fall_earliest = 1.0e9;
    okay_fall_latest = -1.0e9;
    error_fall_earliest = 1.0e9;
    error_fall_latest = -1.0e9;
    initial_reset();
    read_id();
    $display("cutting accesses to ID with rst_n from one hclk cycle before the end of the first data-phase cycle to 5.5 after it, in steps of 1.25 ns");
    for (int write_access = 0; write_access < 2; write_access++) begin
      for (int shift = 0; shift < 10; shift++) begin
        shift_okay = 0;
        shift_error = 0;
        for (int step = 0; step < 105; step++) begin
          logic [31:0] data;
          int result;
          realtime data_end;
          real fall_after;
          real phase;
          longint fall_edges;
          longint done_edges;
          int edges;
          int bucket;
          fall_after = -HCLK_PERIOD + 0.37 + 1.25 * step;
          wait_hclk(shift + 1);
          fork
            begin
              access(0, ID, write_access[0], 32'h1234_5678, data, result);
              done_edges = hclk_edges;
            end
            begin
              wait_hclk(2);
              data_end = $realtime + HCLK_PERIOD;
              #(HCLK_PERIOD + fall_after);
              fall_edges = hclk_edges;
              rst_n = 0;
              #(16.5 * CORE_PERIOD);
              rst_n = 1;
            end
          join

          // Count the hclk edges after the fall up to the one that ends the access
          edges = int'(done_edges - fall_edges);
          phase = (data_end - CORE_PERIOD / 2.0) / CORE_PERIOD;
          phase = phase - $floor(phase);
          bucket = int'($floor(phase * 10.0));
          checks++;
          if (edges <= 0) begin
            uncut++;
            if (result != (write_access ? ERROR : OKAY) || (!write_access && data !== ID_VALUE))
              fail($sformatf("%s of ID ending before rst_n falls %0.2f ns after its first data-phase cycle ended %s with 0x%08h",
                             access_name(write_access), fall_after, result_name(result), data));
          end else if (result == ERROR) begin
            error_at[edges > 7 ? 7 : edges]++;
            shift_error++;
            phase_error[bucket]++;
            if (!write_access && fall_after < error_fall_earliest) error_fall_earliest = fall_after;
            if (!write_access && fall_after > error_fall_latest) error_fall_latest = fall_after;
          end else if (result == OKAY && !write_access && data === ID_VALUE) begin
            okay_at[edges > 7 ? 7 : edges]++;
            shift_okay++;
            phase_okay[bucket]++;
            if (edges > phase_latest[bucket]) phase_latest[bucket] = edges;
            if (edges > latest) latest = edges;
            if (fall_after < okay_fall_earliest) okay_fall_earliest = fall_after;
            if (fall_after > okay_fall_latest) okay_fall_latest = fall_after;
            if (edges > bound)
              fail($sformatf("read of ID cut by rst_n %0.2f ns after its first data-phase cycle (core phase %0.2f) ended OKAY at the hclk edge %0d after the fall, expected ERROR after edge %0d",
                             fall_after, phase, edges, bound));
          end else begin
            fail($sformatf("%s of ID cut by rst_n %0.2f ns after its first data-phase cycle (core phase %0.2f) ended %s with 0x%08h at the hclk edge %0d after the fall; expected ERROR%s",
                           access_name(write_access), fall_after, phase, result_name(result), data, edges,
                           write_access ? "" : $sformatf(", or OKAY with 0x%08h", ID_VALUE)));
          end

          // Read ID again once the start guard has passed
          wait_core(40);
          access(0, ID, 1'b0, '0, data, result);
          checks++;
          if (result != OKAY || data !== ID_VALUE)
            fail($sformatf("read of ID after the cut ended %s with 0x%08h", result_name(result), data));
        end
        $display("%ss of ID, hclk shift %0d: %0d cut OKAY, %0d cut ERROR, the latest OKAY so far on edge %0d after the fall",
                 access_name(write_access), shift, shift_okay, shift_error, latest);
      end
    end

    // Report the counts by the hclk edge that ends the access
    $display("accesses ending before the fall: %0d", uncut);
    for (int k = 1; k < 8; k++) begin
      string later;
      later = k == 7 ? " or later" : "";
      $display("ending on hclk edge %0d%s after the fall: %0d reads OKAY with the ID, %0d accesses ERROR",
               k, later, okay_at[k], error_at[k]);
    end
    for (int k = 0; k < 10; k++)
      $display("data phase ending at core phase %0.1f to %0.1f: %0d cut reads OKAY, the latest on edge %0d; %0d cut accesses ERROR",
               k / 10.0, (k + 1) / 10.0, phase_okay[k], phase_latest[k], phase_error[k]);
    $display("cut reads ending OKAY: rst_n falling %0.2f to %0.2f ns after the first data-phase cycle; ending ERROR: %0.2f to %0.2f ns",
             okay_fall_earliest, okay_fall_latest, error_fall_earliest, error_fall_latest);
    checks++;
    if (latest != bound)
      fail($sformatf("the latest cut read ending OKAY ends on hclk edge %0d after the fall of rst_n, the stated bound is %0d",
                     latest, bound));
    $display("rst_okay_bound: a read cut by rst_n ends OKAY with the ID only on one of the first %0d hclk rising edges after the fall; one still waiting after that ends ERROR",
             bound);
  endtask

  // Run the selected test
  initial begin
    failures = 0;
    checks = 0;
    sweep_count = 0;
    rst_n = 0;
    hresetn = 0;
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 12000.0;
    random_state = seed * 32'h9e37_79b9 + 1;
    monitor_a.name = "block A";
    monitor_b.name = "block B";
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: still running after %0.0f us, at sample %0d", timeout_us, monitor_a.sample));
        finish_run();
      end
    join_none
    $display("test %s, FINGERS %0d, seed %0d", test, FINGERS, seed);
    case (test)
      "refused_table":  test_refused_table();
      "own_settings":   test_own_settings();
      "rst_access":     test_rst_access();
      "one_commit":     test_one_commit();
      "double_restart": test_double_restart();
      "early_own":      test_early_own();
      "commit_bound":   test_commit_bound();
      "rst_okay_bound": test_rst_okay_bound();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
