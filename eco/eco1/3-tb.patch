diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 11:17:15.559730481 +0000
+++ b/tb/README.rst	2026-12-25 11:17:20.127621846 +0000
@@ -60,9 +60,13 @@
        per finger, the residual power limit over the measuring window, and
        ``FIGURE cycles_per_sample``, the core cycles of the measuring window
        divided by its residuals that match the model with every finger
-       enabled. It is the run that gives the activity for power.
-   * - ``+test=drift``
-     - The drift case, checked in the same way.
+       enabled. It is the run that gives the activity for power. Near the
+       end, a STATUS read must show CLIP set exactly when a residual of the
+       case's ``res.hex`` lies at a code limit. Its first data-phase cycle
+       ends between 2.55 core cycles before and 0.55 after the clk_div4
+       edge of the last residual, so that it sees that residual and none of
+       the random samples that follow the case. Every run that plays a case
+       to its end makes the same read.
    * - ``+test=restart``
      - The restart case, whose writes marked for ERROR must end with ERROR.
    * - ``+test=resets``
@@ -110,15 +114,20 @@
        ones) and committed before the first strobe change. Each must start
        at its first ``p = 0`` from sample 0 and match the bench's own
        despreader in every window.
-   * - ``+test=case +case=relock,fetch``
-     - The relock case: all eight fingers running, then fingers 0 and 4 and
-       fingers 2 and 6 restarted on each other's paths in one COMMIT while
-       their neighbours in the engine keep running. Then, from both resets,
+   * - ``+test=case +case=drift,relock,fetch,clip``
+     - The drift case, checked as in the workload run but without the
+       figure. Then, from both resets, the relock case: all eight fingers
+       running, then fingers 0 and 4 and fingers 2 and 6 restarted on each
+       other's paths in one COMMIT while their neighbours in the engine
+       keep running. Then, from both resets,
        the stopped-fetch case: fingers 3 and 7 stopped four times, each just
        after its code phase has entered a new symbol, so that it still
        waits for a symbol from the delay line, and started again on that
        symbol after two or three windows, while the other fingers keep
-       reading the delay line. Every residual is checked as in the workload
+       reading the delay line. Then, from both resets, the clip case: a
+       burst of front-end samples at the input codes' limits drives the
+       residual to +2047 and -2048 on I and on Q, so the STATUS read at its
+       end must find CLIP set. Every residual is checked as in the workload
        run.
    * - ``+test=start_guard``
      - The start guard of the interface specification at its bounds. In
@@ -133,12 +142,84 @@
        ends on scan_clk edge 11 must end ERROR and one on edge 12 OKAY.
        Every write is read back, so an ERROR must leave OWN_CODE at 0 and an
        OKAY must have written it.
+   * - ``+test=clip +check=version,full_scale,clear_phase,set_after_clear,same_cycle,resets,latency``
+     - ``STATUS.CLIP`` and VERSION of release 1.2, in the order of the list,
+       on a random stream with no own finger running and no sample at a code
+       limit, so that each residual is its captured sample. See the table
+       below.
+
+The parts of the clip run place single full-scale samples in the stream.
+Where a part times an access against a residual, it chooses the sample and
+the hclk edge in advance. It then checks at the ports that the residual
+left on the predicted clk_div4 edge and that the access ended its first
+data-phase cycle on the chosen hclk edge. Offsets are given in core cycles
+from that clk_div4 edge to the end of the first data-phase cycle.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Part
+     - What it checks
+   * - ``version``
+     - VERSION reads 0x0000_0102. Writes of 0xFFFF_FFFF, 0 and 0x0000_0103
+       to it end with ERROR, and VERSION and every register that holds a
+       random pattern read back unchanged.
+   * - ``full_scale``
+     - Residuals of 2046 and -2047 on I and on Q leave CLIP clear. After a
+       clear, one residual at +2047 or -2048 on I or on Q sets it, in four
+       trials, one for each code limit on each of I and Q.
+   * - ``clear_phase``
+     - CLIP set by a full-scale residual, then a clear whose first
+       data-phase cycle ends 0.3 to 0.7 core cycles into core cycle 0, 1, 2
+       and 3 of a clk_div4 period with no full-scale residual near. Each
+       must read back 0.
+   * - ``set_after_clear``
+     - A full-scale residual after a clear reads back 1. With CLIP and
+       RESYNC set, a halfword and a byte write of 0x5 to STATUS end with
+       ERROR and leave both bits set, and a word write of 0x1 clears RESYNC
+       alone.
+   * - ``same_cycle``
+     - With CLIP set, seven clears at offsets L + 0.35 to L + 0.65 from
+       the edge of a full-scale residual, for L from -5 to 1. Read back
+       once the residual has gone, the clears at L = -5 to -1 must leave
+       CLIP set and those at 0 and 1 must clear it. A read is sampled on
+       the fifth core edge after the end of its first data-phase cycle. If
+       a write is performed on the same core edge, the clear at L falls in
+       core cycle L + 4 counted from the residual's clk_div4 edge. The
+       trials then cover the core cycle before the residual's period, each
+       of the four core cycles in which the residual sets CLIP, and the
+       first two core cycles of the next period.
+   * - ``resets``
+     - CLIP set, ``hresetn`` alone, and a STATUS read in the first cycle
+       after it that must end OKAY with CLIP set. Then a clear, and a
+       full-scale residual while ``hresetn`` is low, read the same way. Then
+       ``rst_n`` alone. A read in the first cycle after it must end with
+       ERROR under the start guard, and STATUS must read 0 once the guard
+       has ended and 0x2 once the stream runs again.
+   * - ``latency``
+     - A STATUS read at offset N = -3 plus a fraction of 0.1 to 0.25 must
+       return CLIP set. The stream is then moved one core cycle later, which
+       brings an hclk edge to N - 1 plus the same fraction, to the
+       picosecond. A read there must return 0, and the next read 1.
+
+Under ``+release=1.1`` the clip run checks that VERSION answers a read and
+a write with ERROR, and it runs none of its CLIP parts. That release has no
+CLIP, so every other run then expects STATUS bit 2 to read 0.
+
+The entries of ``runs.txt`` are for release 1.2. To check the released 1.1
+design with this bench, build it on ``rtl/files.f`` with ``--build-only``
+and start each entry by hand with ``+release=1.1`` and ``+period_ns=6.45``
+added, for example::
+
+   build/bench/obj/pcc_tb +test=clip +check=version +release=1.1 +period_ns=6.45
 
 The runs with ``+verilator+rand+reset+2`` start from random register and
 memory contents in Verilator. Other plusargs are ``+seed=N`` for the bench's
 own random choices, ``+case=NAME`` to give the resets, strobe or case run its
 case (the case run takes a comma-separated list and runs the cases in
-turn), ``+cases=DIR`` for another case folder, ``+timeout_us=T`` for the
+turn), ``+check=LIST`` to give the clip run its parts, ``+release=1.1`` to
+check release 1.1 (the default is 1.2), ``+cases=DIR`` for another case
+folder, ``+timeout_us=T`` for the
 watchdog, ``+max_failures=N`` and ``+trace_dsp``, which prints every
 despread result.
 
@@ -169,6 +250,14 @@
   is low, and no despread result leaves a far finger that is not enabled.
 * Every AHB error response takes two cycles, and the slave answers an idle
   bus with HREADYOUT high and OKAY.
+* Every STATUS read outside the clip run also checks CLIP against the
+  residuals seen at ``res_*`` since the last ``rst_n``. A residual at a code
+  limit no longer counts once a clear follows it, that is, a word write of
+  bit 2 whose first data-phase cycle ends four core cycles or more after
+  the residual left. CLIP must be set when a counted residual left after
+  the last clear had ended and no later than three core cycles after the
+  read's first data-phase cycle ended. It must be clear when no counted
+  residual left before the read ended. Either value is accepted otherwise.
 
 Timing of the ports
 -------------------
diff -ruN a/tb/pcc_tb.sv b/tb/pcc_tb.sv
--- a/tb/pcc_tb.sv	2026-12-25 11:17:15.559972334 +0000
+++ b/tb/pcc_tb.sv	2026-12-25 11:17:15.565645172 +0000
@@ -10,6 +10,7 @@
 
   // register map
   localparam logic [13:0] ID = 14'h0000;
+  localparam logic [13:0] VERSION = 14'h0004;
   localparam logic [13:0] COMMIT = 14'h0008;
   localparam logic [13:0] STATUS = 14'h000C;
   localparam logic [13:0] OWN_CODE = 14'h0010;
@@ -30,6 +31,12 @@
   localparam int DELAY_MIN = 131072;
   localparam int DELAY_MAX = 201195520;
   localparam longint CODE_MODULUS = 201326592;
+  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;
+
+  // core cycles from the clk_div4 edge of a full-scale residual to the end of
+  // the first data-phase cycle of the earliest STATUS read that must see it
+  localparam int CLIP_LATENCY = -3;
+  localparam realtime HCLK_PERIOD = 20.0;
 
   // register kinds
   localparam int UNMAPPED = 0;
@@ -183,6 +190,9 @@
   string  test;
   string  case_name;
   string  case_root;
+  string  check_list;
+  string  release_name;
+  int     release_minor;
   bit     trace_dsp;
   int     max_failures;
   real    trace_until_ns;
@@ -248,11 +258,15 @@
   initial begin
     #(1.7);
     forever begin
-      #(10.0);
+      #(HCLK_PERIOD / 2.0);
       hclk = ~hclk;
     end
   end
 
+  realtime hclk_rise_time;
+  initial hclk_rise_time = -1.0;
+  always @(posedge hclk) hclk_rise_time = $realtime;
+
   initial begin
     forever begin
       #(20.0);
@@ -313,6 +327,10 @@
   logic [11:0] last_res_i;
   logic [11:0] last_res_q;
   logic        last_res_valid;
+  realtime     last_div4_time;
+  longint      watch_sample;
+  realtime     watch_time;
+  logic [23:0] watch_word;
 
   // residual checking
   int     res_mode;
@@ -373,6 +391,10 @@
     last_res_i = '0;
     last_res_q = '0;
     last_res_valid = 0;
+    last_div4_time = -1.0;
+    watch_sample = -1;
+    watch_time = -1.0;
+    watch_word = 'x;
     res_mode = CHECK_NONE;
     dsp_mode = CHECK_NONE;
     identity_from = 0;
@@ -399,6 +421,53 @@
     end
   end
 
+  // ---------------------------------------------------------------------
+  // STATUS.CLIP as the east port shows it
+
+  realtime clip_limits [$];
+  realtime clip_clear_low;
+  realtime clip_clear_high;
+
+  initial begin
+    clip_clear_low = -1.0;
+    clip_clear_high = -1.0;
+  end
+
+  function automatic bit at_limit(logic [11:0] code);
+    return code === 12'h7ff || code === 12'h800;
+  endfunction
+
+  task automatic clip_forget();
+    clip_limits.delete();
+    clip_clear_low = -1.0;
+    clip_clear_high = -1.0;
+  endtask
+
+  // A word write of bit 2 that ended OKAY. The core performs it between the
+  // end of its first data-phase cycle and its last cycle. A limit whose
+  // clk_div4 period has ended before the first is surely cleared, and one
+  // that leaves after the last surely stays; between them either may happen.
+  task automatic clip_cleared(realtime data_end, realtime done);
+    clip_clear_low = data_end - 4.0 * period_ns;
+    clip_clear_high = done;
+    while (clip_limits.size() > 0 && clip_limits[0] <= clip_clear_low) void'(clip_limits.pop_front());
+  endtask
+
+  // CLIP for a read: 1 or 0 where the interface fixes it, 2 where either is allowed
+  function automatic int clip_expected(realtime data_end, realtime done);
+    bit must;
+    bit may;
+    if (release_minor < 2) return 0;
+    must = 0;
+    may = 0;
+    foreach (clip_limits[i]) begin
+      if (clip_limits[i] <= clip_clear_low) continue;
+      if (clip_limits[i] < done) may = 1;
+      if (clip_limits[i] > clip_clear_high && clip_limits[i] <= data_end - CLIP_LATENCY * period_ns) must = 1;
+    end
+    return must ? 1 : (may ? 2 : 0);
+  endfunction
+
   function automatic logic [11:0] sample_i(longint n);
     logic [23:0] word;
     word = front_end.fe_word[n];
@@ -591,6 +660,7 @@
       end
     end
     last_div4_cycle = edge_cycle;
+    last_div4_time = $realtime - period_ns / 2.0;
 
 
     // clk_div4 rises on the sample edges of the front end
@@ -609,6 +679,11 @@
         fail($sformatf("res_valid %b for the residual of sample %0d", res_valid, shown_residual));
       else
         check_residual(shown_residual, res_i, res_q);
+      if (res_valid === 1'b1 && (at_limit(res_i) || at_limit(res_q))) clip_limits.push_back(last_div4_time);
+      if (shown_residual == watch_sample) begin
+        watch_time = last_div4_time;
+        watch_word = {res_q, res_i};
+      end
     end
   endtask
 
@@ -625,6 +700,7 @@
           if (dsp_valid !== 1'b0) fail($sformatf("dsp_valid %b while rst_n is low", dsp_valid));
         end
         restart_stream_state();
+        clip_forget();
       end else begin
         reset_low_cycles = 0;
         edge_seen = phase_last;
@@ -679,6 +755,7 @@
       shadow[a] = '0;
     end
     reg_kind[ID >> 2] = READ_ONLY;
+    if (release_minor >= 2) reg_kind[VERSION >> 2] = READ_ONLY;
     reg_kind[COMMIT >> 2] = WRITE_ONLY;
     reg_kind[STATUS >> 2] = STATUS_KIND;
     reg_kind[OWN_CODE >> 2] = READ_WRITE;
@@ -737,6 +814,7 @@
       fail($sformatf("%s: write 0x%08h to 0x%04h ended %s, expected %s", what, data, addr,
                      result_name(result), result_name(expect_result)));
     if (result == OKAY && reg_kind[addr >> 2] == READ_WRITE) shadow[addr >> 2] = data & reg_mask[addr >> 2];
+    if (result == OKAY && addr == STATUS && data[2]) clip_cleared(ahb.last_data_end, ahb.last_done);
   endtask
 
   task automatic bus_read(logic [13:0] addr, output logic [31:0] data, input int expect_result, input string what);
@@ -756,6 +834,24 @@
       fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, want));
   endtask
 
+  // STATUS with RESYNC and RUNNING as given and CLIP as the east port has shown it
+  task automatic expect_status(logic [1:0] flags, string what);
+    logic [31:0] data;
+    int result;
+    int clip;
+    ahb.read(STATUS, data, result);
+    // let the stream monitor record every clk_div4 edge before the read ended
+    #(0.75 * period_ns);
+    if (result != OKAY) begin
+      fail($sformatf("%s: read of 0x%04h ended %s", what, STATUS, result_name(result)));
+      return;
+    end
+    clip = clip_expected(ahb.last_data_end, ahb.last_done);
+    if (data[31:3] !== '0 || data[1:0] !== flags || (clip != 2 && data[2] !== clip[0]))
+      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h%s", what, STATUS, data,
+                     {29'h0, clip == 1, flags}, clip == 2 ? " with CLIP either way" : ""));
+  endtask
+
   // Read back every register whose value the bench knows.
   task automatic check_registers(string what);
     for (int a = 0; a < 4096; a++) begin
@@ -763,6 +859,7 @@
       addr = 14'(a << 2);
       if (reg_kind[a] == READ_WRITE) expect_read(addr, shadow[a], what);
       else if (a == (ID >> 2)) expect_read(addr, expected_id, what);
+      else if (a == (VERSION >> 2) && reg_kind[a] == READ_ONLY) expect_read(addr, VERSION_VALUE, what);
       else if (reg_kind[a] == READ_ONLY && addr >= 14'h0100 && addr < 14'h0400) begin
         if (!finger_started[(addr - 14'h0100) / 32]) expect_read(addr, 32'h0, what);
       end
@@ -803,6 +900,79 @@
     front_end.start(random_range(8, 15));
   endtask
 
+  task automatic wait_residual(longint n);
+    while (shown_residual < n) @(posedge hclk);
+  endtask
+
+  // The clk_div4 edge that will put the residual of sample n on res_*, as
+  // long as the front end does not move its strobe
+  function automatic realtime residual_edge_time(longint n);
+    return last_div4_time + real'(n + 5 - div4_edges) * 4.0 * period_ns;
+  endfunction
+
+  function automatic realtime hclk_edge_after(realtime t);
+    return hclk_rise_time + $ceil((t - hclk_rise_time) / HCLK_PERIOD) * HCLK_PERIOD;
+  endfunction
+
+  // Find the first sample from `earliest` on whose residual edge T has an
+  // hclk edge H with (H - T) / period_ns from low to high, late enough to
+  // start an access that ends its first data-phase cycle on H.
+  task automatic find_slot(longint earliest, real low, real high, output longint sample, output realtime data_end);
+    realtime edge_time;
+    realtime candidate;
+    sample = -1;
+    data_end = -1.0;
+    if (front_end.pending_move != 0 || front_end.moves_done != moves_seen || move_open) begin
+      fail("bench: slot searched while a strobe move is open");
+      return;
+    end
+    for (longint n = earliest; n < earliest + 400; n++) begin
+      edge_time = residual_edge_time(n);
+      candidate = hclk_edge_after(edge_time + low * period_ns);
+      if (candidate <= edge_time + high * period_ns && candidate - 2.0 * HCLK_PERIOD > $realtime + 2.0) begin
+        sample = n;
+        data_end = candidate;
+        return;
+      end
+    end
+    fail($sformatf("bench: no hclk edge %0.3f to %0.3f core cycles from a residual edge within 400 samples", low, high));
+  endtask
+
+  // Start an access so that its first data-phase cycle ends on the hclk edge
+  // at data_end, then check that it did.
+  task automatic timed_access(realtime data_end, logic [13:0] addr, bit write, logic [2:0] size,
+                              logic [31:0] wdata, output logic [31:0] rdata, output int result);
+    realtime start;
+    start = data_end - 2.0 * HCLK_PERIOD;
+    while ($realtime < start - 0.5) @(posedge hclk);
+    if ($realtime < start - 0.01 || $realtime > start + 0.01) begin
+      fail($sformatf("bench: at %0.3f ns instead of the hclk edge at %0.3f ns", $realtime, start));
+      result = -1;
+      return;
+    end
+    #(1.0);
+    ahb.access(addr, write, size, wdata, rdata, result, 1);
+    if (ahb.last_data_end < data_end - 0.01 || ahb.last_data_end > data_end + 0.01)
+      fail($sformatf("access to 0x%04h ended its first data-phase cycle at %0.3f ns, intended %0.3f ns",
+                     addr, ahb.last_data_end, data_end));
+  endtask
+
+  // Check at the ports where the watched residual left and where the access's
+  // first data-phase cycle ended against it, in core cycles.
+  task automatic check_placement(string what, realtime edge_predicted, realtime data_end, real low, real high,
+                                 output real offset);
+    wait_residual(watch_sample);
+    offset = (data_end - watch_time) / period_ns;
+    if (watch_time < edge_predicted - 0.01 || watch_time > edge_predicted + 0.01)
+      fail($sformatf("%s: residual of sample %0d left at %0.3f ns, predicted %0.3f ns",
+                     what, watch_sample, watch_time, edge_predicted));
+    if (offset < low || offset > high)
+      fail($sformatf("%s: first data-phase cycle ended %0.3f core cycles from the clk_div4 edge, intended %0.3f to %0.3f",
+                     what, offset, low, high));
+    $display("%s: residual i %0d q %0d of sample %0d left at %0.3f ns, first data-phase cycle ended at %0.3f ns, %0.3f core cycles after it",
+             what, $signed(watch_word[11:0]), $signed(watch_word[23:12]), watch_sample, watch_time, data_end, offset);
+  endtask
+
   // ---------------------------------------------------------------------
   // cases
 
@@ -895,13 +1065,14 @@
                        config_position, sample, done_sample));
       if (result == OKAY && reg_kind[address[13:2]] == READ_WRITE)
         shadow[address[13:2]] = data & reg_mask[address[13:2]];
+      if (result == OKAY && address[13:0] == STATUS && data[2]) clip_cleared(ahb.last_data_end, ahb.last_done);
     end
     config_done = !config_abort;
   endtask
 
   task automatic case_checks(bit figure);
     ahb.claim();
-    expect_read(STATUS, 32'h2, "STATUS at the end of the case");
+    expect_status(2'b10, "STATUS at the end of the case");
     ahb.release_bus();
     if (!config_done) fail($sformatf("config stopped at line %0d of %0d", config_position, case_config_lines));
     if (residuals_checked != case_samples - case_first_check)
@@ -940,9 +1111,59 @@
     res_mode = CHECK_CASE;
     dsp_mode = CHECK_CASE;
     residuals_checked = 0;
+
+    // a case after another in the case run starts its counts afresh
+    dsp_received = 0;
+    residual_mismatches = 0;
+    window_cycles = 0;
+    window_matched = 0;
+    window_power = 0.0;
+    window_count = 0;
+  endtask
+
+  // Read STATUS so that it sees the last residual of the case and none of the
+  // random samples that the front end sends after it, and compare CLIP with
+  // the model's residuals.
+  task automatic case_end_clip();
+    longint last;
+    realtime last_edge;
+    realtime data_end;
+    logic [31:0] data;
+    int result;
+    bit want;
+    real offset;
+
+    want = 0;
+    if (release_minor >= 2)
+      for (int n = 0; n < case_samples; n++)
+        if (at_limit(res_word[n][11:0]) || at_limit(res_word[n][23:12])) want = 1;
+
+    // The hclk edge nearest to one core cycle before the edge of the last
+    // residual lies between -2.55 and 0.55 core cycles from it, well inside
+    // the -3 to +1 that sees the last residual and not the first after it.
+    ahb.claim();
+    last = case_samples - 1;
+    last_edge = residual_edge_time(last);
+    data_end = hclk_edge_after(last_edge - period_ns - HCLK_PERIOD / 2.0);
+    watch_sample = last;
+    timed_access(data_end, STATUS, 1'b0, 3'd2, '0, data, result);
+    data_end = ahb.last_data_end;
+    ahb.release_bus();
+    check_placement("STATUS read at the end of the case", last_edge, data_end, -2.6, 0.6, offset);
+    if (result != OKAY)
+      fail($sformatf("STATUS read at the end of the case ended %s", result_name(result)));
+    else if (data[2] !== want)
+      fail($sformatf("CLIP reads %b at the end of the case, the model's residuals give %b", data[2], want));
+    else
+      $display("CLIP at the end of the case reads %b as the model's residuals give", data[2]);
   endtask
 
   task automatic run_case_to_end();
+    while (dut_sample < case_samples - 48) begin
+      wait_sample(dut_sample + 2048 > case_samples - 48 ? case_samples - 48 : dut_sample + 2048);
+      $display("sample %0d, %0d residuals checked, %0d despread results", dut_sample, residuals_checked, dsp_received);
+    end
+    case_end_clip();
     while (dut_sample < case_samples + 40) begin
       wait_sample(dut_sample + 2048 > case_samples + 40 ? case_samples + 40 : dut_sample + 2048);
       $display("sample %0d, %0d residuals checked, %0d despread results", dut_sample, residuals_checked, dsp_received);
@@ -1011,7 +1232,7 @@
     $display("write in the first cycle after both resets ended %s", result_name(result));
     check_registers("reset values after both resets");
     bus_write(OWN_CODE, 32'h0, OKAY, "OWN_CODE back to its reset value");
-    expect_read(STATUS, 32'h0, "STATUS before the first strobe change");
+    expect_status(2'b00, "STATUS before the first strobe change");
 
     // rst_n alone while a write is in flight, the case's or the bench's own
     start_stream();
@@ -1068,7 +1289,7 @@
     ahb.release_bus();
     wait_core(24);
     check_registers("reset values after rst_n alone");
-    expect_read(STATUS, 32'h0, "STATUS after rst_n alone, before the strobe restarts");
+    expect_status(2'b00, "STATUS after rst_n alone, before the strobe restarts");
 
     // restart the case from its first sample
     residuals_checked = 0;
@@ -1108,7 +1329,7 @@
     first_access(OWN_CODE, 0, '0, data, result);
     if (result != OKAY) fail($sformatf("read in the first cycle after hresetn rises ended %s, expected OKAY", result_name(result)));
     else if (data !== shadow[OWN_CODE >> 2]) fail($sformatf("OWN_CODE reads 0x%08h after hresetn, expected 0x%08h", data, shadow[OWN_CODE >> 2]));
-    expect_read(STATUS, 32'h2, "STATUS after hresetn alone");
+    expect_status(2'b10, "STATUS after hresetn alone");
     ahb.release_bus();
 
     run_case_to_end();
@@ -1248,7 +1469,7 @@
     fork config_sequencer(); join_none
     wait_sample(40);
     ahb.claim();
-    expect_read(STATUS, 32'h2, "STATUS before any strobe move");
+    expect_status(2'b10, "STATUS before any strobe move");
     ahb.release_bus();
 
     // three moves in random order at random samples of the compared part
@@ -1273,9 +1494,9 @@
       front_end.move(size[i]);
       wait_sample(position[i] + 6);
       ahb.claim();
-      expect_read(STATUS, 32'h3, "STATUS after a strobe move");
+      expect_status(2'b11, "STATUS after a strobe move");
       bus_write(STATUS, 32'h1, OKAY, "clear RESYNC");
-      expect_read(STATUS, 32'h2, "STATUS after clearing RESYNC");
+      expect_status(2'b10, "STATUS after clearing RESYNC");
       ahb.release_bus();
     end
 
@@ -1344,14 +1565,14 @@
     // reset values, with the divided clocks still stopped
     $display("reading every register's reset value");
     check_registers("reset value");
-    expect_read(STATUS, 32'h0, "STATUS reset value");
+    expect_status(2'b00, "STATUS reset value");
 
     front_end.make_random(seed, MAX_SAMPLES);
     res_mode = CHECK_IDENTITY;
     dsp_mode = CHECK_REFERENCE;
     start_stream();
     wait_sample(4);
-    expect_read(STATUS, 32'h2, "STATUS once the divided clocks run");
+    expect_status(2'b10, "STATUS once the divided clocks run");
 
     // reserved bits read as zero
     $display("writing every register with all ones and with its own pattern");
@@ -1396,7 +1617,7 @@
     // unmapped
     begin
       logic [13:0] unmapped [12];
-      unmapped[0] = 14'h0004;
+      unmapped[0] = release_minor >= 2 ? 14'h0024 : VERSION;
       unmapped[1] = 14'h0020;
       unmapped[2] = 14'h00fc;
       unmapped[3] = finger_reg(fingers, F_CTRL);
@@ -1429,9 +1650,10 @@
     error_write(ID, 3'd2, 32'h0bad_4000, "write to ID");
     error_write(finger_reg(0, F_GAIN_NOW), 3'd2, 32'h0bad_4001, "write to F_GAIN_NOW");
     error_write(finger_reg(fingers - 1, F_CODE_NOW), 3'd2, 32'h0bad_4002, "write to F_CODE_NOW");
+    if (release_minor >= 2) error_write(VERSION, 3'd2, 32'h0bad_4003, "write to VERSION");
     check_registers("after writes to read-only registers");
     bus_write(STATUS, 32'h3, OKAY, "STATUS write of ones");
-    expect_read(STATUS, 32'h2, "STATUS after a write of ones with RESYNC clear");
+    expect_status(2'b10, "STATUS after a write of ones with RESYNC clear");
 
     // FINGERS in ID matches the decoder
     expect_read(finger_reg(fingers - 1, F_CTRL), 32'h0, "last own finger");
@@ -1682,7 +1904,7 @@
 
     wait_sample(dut_sample + 64);
     check_registers("at the end");
-    expect_read(STATUS, 32'h2, "STATUS at the end");
+    expect_status(2'b10, "STATUS at the end");
   endtask
 
   // Cases in a comma-separated list, one after another, each from both resets
@@ -1739,7 +1961,7 @@
       bus_write(far_reg(m, FAR_CTRL), 32'h1, OKAY, "far enable before the stream");
     end
     bus_write(COMMIT, 32'h0, OKAY, "COMMIT before the stream");
-    expect_read(STATUS, 32'h0, "STATUS before the first strobe change");
+    expect_status(2'b00, "STATUS before the first strobe change");
     check_registers("far settings before the stream");
 
     // every far finger from sample 0, so with its first p = 0
@@ -1754,7 +1976,350 @@
     end
     $display("far fingers enabled before the stream: %0d windows matched the bench despreader",
              ref_head[0] / 3);
-    expect_read(STATUS, 32'h2, "STATUS at the end");
+    expect_status(2'b10, "STATUS at the end");
+  endtask
+
+  // ---------------------------------------------------------------------
+  // clip flag and version register
+
+  logic [1:0] status_flags;
+
+  task automatic check_clip_read(logic [31:0] data, int result, bit want, string what);
+    if (result != OKAY)
+      fail($sformatf("%s: read of STATUS ended %s", what, result_name(result)));
+    else if (data !== {29'h0, want, status_flags})
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, data, {29'h0, want, status_flags}));
+    else
+      $display("%s: STATUS 0x%08h", what, data);
+  endtask
+
+  task automatic expect_clip(bit want, string what);
+    logic [31:0] data;
+    int result;
+    ahb.read(STATUS, data, result);
+    check_clip_read(data, result, want, what);
+  endtask
+
+  task automatic clear_clip(string what);
+    bus_write(STATUS, 32'h4, OKAY, what);
+    expect_clip(0, what);
+  endtask
+
+  // Move every sample off the code limits. The stream replays the samples from
+  // 0 after rst_n, so this is also run again before a restart.
+  task automatic remove_limit_codes();
+    for (int n = 0; n < MAX_SAMPLES; n++) begin
+      if (at_limit(front_end.fe_word[n][11:0])) front_end.fe_word[n][11:0] = 12'h555;
+      if (at_limit(front_end.fe_word[n][23:12])) front_end.fe_word[n][23:12] = 12'haaa;
+    end
+  endtask
+
+  task automatic put_sample(longint n, logic [11:0] value_i, logic [11:0] value_q);
+    if (n <= dut_sample + 3) fail($sformatf("bench: sample %0d placed at sample %0d, too late", n, dut_sample));
+    front_end.fe_word[n] = {value_q, value_i};
+  endtask
+
+  // a full-scale residual, then a read well after it
+  task automatic set_clip(string what);
+    longint n;
+    n = dut_sample + 6;
+    put_sample(n, 12'h800, 12'h3c1);
+    wait_residual(n);
+    wait_core(4);
+    expect_clip(1, what);
+  endtask
+
+  task automatic clip_version();
+    logic [31:0] value;
+    $display("version: VERSION in release 1.%0d", release_minor);
+    for (int a = 0; a < 4096; a++) begin
+      if (reg_kind[a] != READ_WRITE) continue;
+      value = is_finger_delay(14'(a << 2)) ? DELAY_MIN + (next_random() % (DELAY_MAX - DELAY_MIN)) : next_random();
+      bus_write(14'(a << 2), value, OKAY, "pattern before the VERSION accesses");
+    end
+    if (release_minor >= 2) begin
+      expect_read(VERSION, VERSION_VALUE, "VERSION");
+      error_write(VERSION, 3'd2, 32'hffff_ffff, "write to VERSION");
+      error_write(VERSION, 3'd2, 32'h0000_0000, "write to VERSION");
+      error_write(VERSION, 3'd2, 32'h0000_0103, "write to VERSION");
+      expect_read(VERSION, VERSION_VALUE, "VERSION after the refused writes");
+    end else begin
+      // release 1.1 has no register at 0x0004
+      error_read(VERSION, 3'd2, "read of VERSION in release 1.1");
+      error_write(VERSION, 3'd2, VERSION_VALUE, "write to VERSION in release 1.1");
+      error_write(VERSION, 3'd2, 32'hffff_ffff, "write to VERSION in release 1.1");
+    end
+    check_registers("after the VERSION accesses");
+  endtask
+
+  task automatic clip_full_scale();
+    logic [11:0] value_i [4] = '{12'h7ff, 12'h800, 12'h2a5, 12'hd5b};
+    logic [11:0] value_q [4] = '{12'h15c, 12'he93, 12'h7ff, 12'h800};
+    string label [4] = '{"I +2047", "I -2048", "Q +2047", "Q -2048"};
+    longint n;
+
+    $display("full_scale: codes 2046 and -2047, then each code limit on I and on Q");
+    clear_clip("full_scale: clear before the codes next to the limits");
+    n = dut_sample + 6;
+    put_sample(n, 12'h7fe, 12'h801);
+    put_sample(n + 1, 12'h801, 12'h7fe);
+    wait_residual(n + 1);
+    wait_core(8);
+    expect_clip(0, "full_scale: after residuals of 2046 and -2047 on I and on Q");
+
+    for (int k = 0; k < 4; k++) begin
+      clear_clip($sformatf("full_scale: clear before %s", label[k]));
+      n = dut_sample + 6;
+      put_sample(n, value_i[k], value_q[k]);
+      wait_residual(n);
+      wait_core(8);
+      expect_clip(1, $sformatf("full_scale: after a residual with %s", label[k]));
+    end
+  endtask
+
+  // A clear whose first data-phase cycle ends in each core cycle of the
+  // clk_div4 period. The core performs it a fixed number of core edges
+  // later, so the four clears land in the four core cycles of a period.
+  task automatic clip_clear_phase();
+    longint n;
+    realtime data_end;
+    realtime edge_time;
+    logic [31:0] unused;
+    int result;
+    real offset;
+
+    $display("clear_phase: a clear in each core cycle of the clk_div4 period, with no full-scale residual near");
+    for (int phase = 0; phase < 4; phase++) begin
+      set_clip($sformatf("clear_phase %0d: full-scale residual before the clear", phase));
+      find_slot(dut_sample + 6, phase + 0.3, phase + 0.7, n, data_end);
+      if (n < 0) return;
+      edge_time = residual_edge_time(n);
+      watch_sample = n;
+      timed_access(data_end, STATUS, 1'b1, 3'd2, 32'h4, unused, result);
+      if (result != OKAY) fail($sformatf("clear_phase %0d: clear ended %s", phase, result_name(result)));
+      else clip_cleared(ahb.last_data_end, ahb.last_done);
+      check_placement($sformatf("clear_phase %0d", phase), edge_time, ahb.last_data_end,
+                      phase + 0.3, phase + 0.7, offset);
+      wait_core(8);
+      expect_clip(0, $sformatf("clear_phase %0d: after the clear", phase));
+    end
+  endtask
+
+  // Review E2: a refused halfword or byte write clears nothing.
+  task automatic clip_set_after_clear();
+    logic [31:0] unused;
+    int result;
+
+    $display("set_after_clear: a full-scale residual after a clear, then refused narrow writes");
+    clear_clip("set_after_clear: clear");
+    set_clip("set_after_clear: full-scale residual after the clear");
+
+    // set RESYNC as well, so that both bits are seen to stay
+    front_end.move(2);
+    wait_sample(dut_sample + 8);
+    status_flags = 2'b11;
+    expect_clip(1, "set_after_clear: after a strobe move");
+
+    ahb.access(STATUS, 1'b1, 3'd1, 32'h0000_0005, unused, result);
+    if (result != ERROR) fail($sformatf("set_after_clear: halfword write of 0x5 to STATUS ended %s, expected ERROR", result_name(result)));
+    expect_clip(1, "set_after_clear: after the refused halfword write");
+    ahb.access(STATUS, 1'b1, 3'd0, 32'h0000_0005, unused, result);
+    if (result != ERROR) fail($sformatf("set_after_clear: byte write of 0x5 to STATUS ended %s, expected ERROR", result_name(result)));
+    expect_clip(1, "set_after_clear: after the refused byte write");
+
+    bus_write(STATUS, 32'h1, OKAY, "set_after_clear: clear RESYNC alone");
+    status_flags = 2'b10;
+    expect_clip(1, "set_after_clear: after clearing RESYNC alone");
+  endtask
+
+  // Clears performed in the core cycle before the clk_div4 period of a
+  // full-scale residual, in each of its four core cycles and in the first two
+  // of the next period. A write is taken to be performed on the fifth core
+  // edge after the end of its first data-phase cycle, where a read is
+  // sampled, so an offset between lead and lead + 1 puts the clear in core
+  // cycle lead + 4 counted from the residual's clk_div4 edge. CLIP is set on
+  // the edge that ends each core cycle of that period, the last one included,
+  // so every clear up to core cycle 3 must leave it set.
+  task automatic clip_same_cycle();
+    int lead [7] = '{-5, -4, -3, -2, -1, 0, 1};
+    int cycle;
+    bit want;
+    string where;
+    longint n;
+    realtime data_end;
+    realtime edge_time;
+    logic [31:0] unused;
+    int result;
+    real offset;
+
+    $display("same_cycle: clears in and next to the clk_div4 period of a full-scale residual");
+    foreach (lead[k]) begin
+      cycle = lead[k] + 4;
+      want = cycle < 4;
+      if (cycle < 0) where = "clear in the core cycle before the residual's clk_div4 period";
+      else if (cycle < 4) where = $sformatf("clear in core cycle %0d of the residual's clk_div4 period", cycle);
+      else where = $sformatf("clear in core cycle %0d of the next clk_div4 period", cycle - 4);
+
+      set_clip($sformatf("same_cycle %0d: CLIP set before the trial", lead[k]));
+      find_slot(dut_sample + 6, lead[k] + 0.35, lead[k] + 0.65, n, data_end);
+      if (n < 0) return;
+      edge_time = residual_edge_time(n);
+      put_sample(n, 12'h7ff, 12'h800);
+      watch_sample = n;
+      timed_access(data_end, STATUS, 1'b1, 3'd2, 32'h4, unused, result);
+      if (result != OKAY) fail($sformatf("same_cycle %0d: clear ended %s", lead[k], result_name(result)));
+      else clip_cleared(ahb.last_data_end, ahb.last_done);
+      check_placement($sformatf("same_cycle %0d", lead[k]), edge_time, ahb.last_data_end,
+                      lead[k] + 0.35, lead[k] + 0.65, offset);
+      wait_core(8);
+      expect_clip(want, $sformatf("same_cycle %0d: %s", lead[k], where));
+    end
+  endtask
+
+  task automatic clip_resets();
+    logic [31:0] data;
+    int result;
+    longint n;
+    realtime asserted_at;
+
+    $display("resets: hresetn alone keeps CLIP, rst_n alone clears it");
+    set_clip("resets: CLIP set before hresetn");
+    bus_reset_pulse();
+    first_access(STATUS, 0, '0, data, result);
+    check_clip_read(data, result, 1, "resets: read in the first cycle after hresetn alone");
+
+    // a full-scale residual while hresetn is low
+    clear_clip("resets: clear before a full-scale residual under hresetn");
+    n = dut_sample + 5;
+    put_sample(n, 12'h123, 12'h7ff);
+    asserted_at = $realtime;
+    hresetn = 0;
+    wait_residual(n);
+    wait_core(4);
+    release_hresetn_after_minimum(asserted_at);
+    first_access(STATUS, 0, '0, data, result);
+    check_clip_read(data, result, 1, "resets: read in the first cycle after hresetn alone, full-scale residual under it");
+
+    // rst_n alone; the first access falls inside the start guard
+    core_reset_pulse();
+    @(posedge hclk);
+    #(1.0);
+    first_access(STATUS, 0, '0, data, result);
+    if (result != ERROR)
+      fail($sformatf("resets: read in the first cycle after rst_n rises ended %s, expected ERROR", result_name(result)));
+    else
+      $display("resets: read in the first cycle after rst_n alone ended ERROR");
+    wait_core(24);
+    status_flags = 2'b00;
+    expect_clip(0, "resets: after rst_n alone, once the start guard has ended");
+    remove_limit_codes();
+    start_stream();
+    wait_sample(8);
+    status_flags = 2'b10;
+    expect_clip(0, "resets: stream restarted after rst_n alone");
+  endtask
+
+  // Review E5: a read whose first data-phase cycle ends N core cycles after
+  // the clk_div4 edge of a full-scale residual, and one at N - 1, both a
+  // small and equal fraction of a core cycle past the core edge.
+  task automatic clip_latency();
+    longint n;
+    realtime data_end;
+    realtime edge_time;
+    logic [31:0] data;
+    int result;
+    real fraction;
+    real offset;
+
+    $display("latency: STATUS reads at N = %0d and N - 1 core cycles from the edge of a full-scale residual", CLIP_LATENCY);
+    clear_clip("latency: clear before the read at N");
+    find_slot(dut_sample + 6, CLIP_LATENCY + 0.1, CLIP_LATENCY + 0.25, n, data_end);
+    if (n < 0) return;
+    edge_time = residual_edge_time(n);
+    fraction = (data_end - edge_time) / period_ns - CLIP_LATENCY;
+    put_sample(n, 12'h800, 12'h800);
+    watch_sample = n;
+    timed_access(data_end, STATUS, 1'b0, 3'd2, '0, data, result);
+    check_placement("latency N", edge_time, ahb.last_data_end, CLIP_LATENCY + 0.1, CLIP_LATENCY + 0.25, offset);
+    check_clip_read(data, result, 1, $sformatf("latency: read at N = %0d + %0.3f", CLIP_LATENCY, fraction));
+    wait_core(8);
+    clear_clip("latency: clear before the read at N - 1");
+
+    // Move the clk_div4 edges one core cycle later, which brings an hclk edge
+    // to the same fraction one core cycle earlier against them.
+    front_end.move(1);
+    wait_sample(dut_sample + 8);
+    status_flags = 2'b11;
+    expect_clip(0, "latency: after a strobe move of one core cycle");
+    bus_write(STATUS, 32'h1, OKAY, "latency: clear RESYNC");
+    status_flags = 2'b10;
+
+    find_slot(dut_sample + 6, CLIP_LATENCY - 1 + fraction - 0.0005, CLIP_LATENCY - 1 + fraction + 0.0005, n, data_end);
+    if (n < 0) return;
+    edge_time = residual_edge_time(n);
+    put_sample(n, 12'h7ff, 12'h7ff);
+    watch_sample = n;
+    timed_access(data_end, STATUS, 1'b0, 3'd2, '0, data, result);
+    check_placement("latency N - 1", edge_time, ahb.last_data_end,
+                    CLIP_LATENCY - 1 + fraction - 0.0005, CLIP_LATENCY - 1 + fraction + 0.0005, offset);
+    check_clip_read(data, result, 0, $sformatf("latency: read at N - 1 = %0d + %0.3f", CLIP_LATENCY - 1, fraction));
+    wait_core(8);
+    expect_clip(1, "latency: next read after the read at N - 1");
+  endtask
+
+  // The parts in a comma-separated list, on one stream with no own finger
+  // running, so that every residual is the captured sample.
+  task automatic test_clip(string names);
+    string name;
+    int from;
+    int parts;
+
+    initial_reset();
+    wait_core(40);
+    read_id();
+    clear_shadow();
+    front_end.make_random(seed, MAX_SAMPLES);
+    remove_limit_codes();
+    res_mode = CHECK_IDENTITY;
+    dsp_mode = CHECK_REFERENCE;
+    start_stream();
+    wait_sample(8);
+    status_flags = 2'b10;
+    expect_clip(0, "STATUS once the divided clocks run");
+
+    parts = 0;
+    from = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i < names.len() && names[i] != ",") continue;
+      name = names.substr(from, i - 1);
+      from = i + 1;
+      if (name.len() == 0) continue;
+      if (name == "version") begin
+        clip_version();
+        parts++;
+        continue;
+      end
+      if (release_minor < 2) begin
+        $display("%s: STATUS.CLIP is not part of release 1.%0d, not run", name, release_minor);
+        continue;
+      end
+      case (name)
+        "full_scale":      clip_full_scale();
+        "clear_phase":     clip_clear_phase();
+        "set_after_clear": clip_set_after_clear();
+        "same_cycle":      clip_same_cycle();
+        "resets":          clip_resets();
+        "latency":         clip_latency();
+        default: begin
+          fail($sformatf("unknown check %s", name));
+          continue;
+        end
+      endcase
+      parts++;
+    end
+    if (parts == 0) fail($sformatf("no check of the list \"%s\" ran", names));
+    wait_sample(dut_sample + 16);
+    $display("%0d residuals checked against the samples", residuals_checked);
   endtask
 
   initial begin
@@ -1770,6 +2335,8 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("case=%s", case_name)) case_name = "";
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    if (!$value$plusargs("check=%s", check_list)) check_list = "";
+    if (!$value$plusargs("release=%s", release_name)) release_name = "1.2";
     trace_dsp = $test$plusargs("trace_dsp");
     if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = MAX_FAILURES;
     if (!$value$plusargs("trace_until_ns=%f", trace_until_ns)) trace_until_ns = 0.0;
@@ -1782,7 +2349,13 @@
         finish_run();
       end
     join_none
-    $display("run %s, seed %0d, clk_core period %0.3f ns", test, seed, period_ns);
+    $display("run %s, seed %0d, clk_core period %0.3f ns, release %s", test, seed, period_ns, release_name);
+    if (release_name == "1.2") release_minor = 2;
+    else if (release_name == "1.1") release_minor = 1;
+    else begin
+      release_minor = 2;
+      fail($sformatf("unknown release %s", release_name));
+    end
     case (test)
       "workload": test_case("workload", 1);
       "drift":    test_case("drift", 0);
@@ -1794,6 +2367,7 @@
       "early":    test_early();
       "start_guard": start_guard.run();
       "case":     test_case_list(case_name);
+      "clip":     test_clip(check_list);
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff -ruN a/tb/pcc_tb_ahb.sv b/tb/pcc_tb_ahb.sv
--- a/tb/pcc_tb_ahb.sv	2026-12-25 11:17:15.560049498 +0000
+++ b/tb/pcc_tb_ahb.sv	2026-12-25 11:17:15.566387491 +0000
@@ -33,17 +33,23 @@
   logic [31:0] seq_rdata  [MAX_TRANSFERS];
   int          seq_result [MAX_TRANSFERS];
   int          seq_cycles [MAX_TRANSFERS];
+  realtime     seq_data_end [MAX_TRANSFERS];
+  realtime     seq_done [MAX_TRANSFERS];
 
   int  failures;
   bit  busy;
   bit  in_sequence;
   int  last_cycles;
+  realtime last_data_end;
+  realtime last_done;
 
   initial begin
     failures = 0;
     busy = 0;
     in_sequence = 0;
     last_cycles = 0;
+    last_data_end = -1.0;
+    last_done = -1.0;
     hsel = 0;
     haddr = '0;
     htrans = 2'b00;
@@ -112,6 +118,8 @@
       seq_result[i] = HUNG;
       seq_rdata[i] = '0;
       seq_cycles[i] = 0;
+      seq_data_end[i] = -1.0;
+      seq_done[i] = -1.0;
     end
 
     // present the first address phase, at once when the caller stands just after an edge
@@ -163,9 +171,13 @@
       end
       data_cycles++;
 
+      // the edge that ends the first data-phase cycle
+      if (data_index >= 0 && data_cycles == 1) seq_data_end[data_index] = $realtime;
+
       if (ready) begin
         if (data_index >= 0) begin
           seq_result[data_index] = response ? ERROR : OKAY;
+          seq_done[data_index] = $realtime;
           seq_rdata[data_index] = read_data;
           seq_cycles[data_index] = data_cycles;
           if (!seq_write[data_index] && !response && $isunknown(read_data))
@@ -205,6 +217,8 @@
     rdata = seq_rdata[0];
     result = seq_result[0];
     last_cycles = seq_cycles[0];
+    last_data_end = seq_data_end[0];
+    last_done = seq_done[0];
   endtask
 
   task automatic write(input logic [13:0] addr, input logic [31:0] wdata, output int result);
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt	2026-12-25 11:17:15.560312941 +0000
+++ b/tb/runs.txt	2026-12-25 11:17:20.138455955 +0000
@@ -1,5 +1,4 @@
 +test=workload
-+test=drift
 +test=restart
 +test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3
 +test=sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5
@@ -8,5 +7,6 @@
 +test=ahb +seed=12 +verilator+rand+reset+2 +verilator+seed+12
 +test=strobe +seed=9 +case=workload
 +test=early +seed=13
-+test=case +case=relock,fetch
++test=case +case=drift,relock,fetch,clip
 +test=start_guard +seed=17
++test=clip +seed=19 +verilator+rand+reset+2 +verilator+seed+19 +check=version,full_scale,clear_phase,set_after_clear,same_cycle,resets,latency
