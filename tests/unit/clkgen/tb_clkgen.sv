// Clock generator testbench

`timescale 1ns/1ps

module tb_clkgen;

  localparam real CORE_PERIOD = 6.45;
  localparam int SAMPLE_WRAP = 12582912;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        fe_strobe = 1'b0;
  logic [23:0] sample_index;
  logic        clk_core_root;
  logic        hclk_root;
  logic        clk_div2;
  logic        clk_div4;
  logic [1:0]  phase;
  logic        advance;
  logic        running;
  logic        resync_event;
  logic [23:0] engine_sample;
  logic        copy_instant;
  logic        phase_west;
  logic        phase_east;
  logic        core_rst_n;
  logic        div_rst_n;
  logic        hclk_rst_n;
  logic        hclk_address_rst_n;

  int errors = 0;
  bit wrong_expectation = 1'b0;

  pcc_clkgen u_clkgen (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (core_rst_n),
    .fe_strobe     (fe_strobe),
    .sample_index  (sample_index),
    .clk_core_root (clk_core_root),
    .hclk_root     (hclk_root),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .phase         (phase),
    .advance       (advance),
    .running       (running),
    .resync_event  (resync_event),
    .engine_sample (engine_sample),
    .copy_instant  (copy_instant),
    .phase_west    (phase_west),
    .phase_east    (phase_east)
  );

  pcc_reset u_reset (
    .clk_core_root      (clk_core_root),
    .clk_div4           (clk_div4),
    .hclk_root          (hclk_root),
    .scan_mode          (scan_mode),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .div_rst_n          (div_rst_n),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_address_rst_n (hclk_address_rst_n)
  );

  // Drive the clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #10.0 hclk = ~hclk;
  always #20.0 scan_clk = ~scan_clk;

  function automatic int core_edge();
    return $rtoi(($realtime - CORE_PERIOD / 2.0) / CORE_PERIOD + 0.5);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %t, core edge %0d: %s", $realtime, core_edge(), text);
  endtask

  // Model the sample port index
  // A jump to just below the wrap breaks the n+3 relation for one period.
  int index_jump_at = -1;
  bit index_jumped = 1'b0;
  always_ff @(posedge clk_div4 or negedge div_rst_n) begin
    if (!div_rst_n) begin
      sample_index <= 24'(SAMPLE_WRAP - 1);
      index_jumped <= 1'b0;
    end else if (int'(sample_index) == index_jump_at) begin
      sample_index <= 24'(SAMPLE_WRAP - 6);
      index_jumped <= 1'b1;
    end else if (int'(sample_index) == SAMPLE_WRAP - 1) begin
      sample_index <= 24'd0;
      index_jumped <= 1'b0;
    end else if (int'(sample_index) == SAMPLE_WRAP - 1) begin
      sample_index <= 24'd0;
    end else begin
      sample_index <= sample_index + 24'd1;
      index_jumped <= 1'b0;
    end
  end

  // Model the front end
  // It toggles the strobe 6.8 to 10.2 ns after each sample edge once enabled.
  bit fe_toggling = 1'b0;
  int fe_countdown = 4;
  int fe_stretch = 0;
  int fe_last_edge = -100;
  int fe_stretch_base = -1;
  int fe_stretch_edge = -1;
  bit fe_edges[int];

  always @(posedge clk_core) begin
    fe_countdown--;
    if (fe_countdown == 0) begin
      fe_edges[core_edge()] = 1'b1;
      fe_last_edge = core_edge();
      fe_countdown = 4;
      if (fe_stretch != 0) begin
        fe_stretch_base = core_edge();
        fe_stretch_edge = core_edge() + 4 + fe_stretch;
        fe_countdown = 4 + fe_stretch;
        fe_stretch = 0;
      end
      if (fe_toggling) begin
        fork
          begin
            #(6.8 + 3.4 * ($urandom % 1000) / 1000.0);
            fe_strobe = ~fe_strobe;
          end
        join_none
      end
    end
  end

  // Watch the divided clocks
  int div4_last = -100;
  int div2_last = -100;
  int div4_since_start = 0;
  int start_edge_expected = -1;
  int start_window_low = -1;
  int start_window_high = -1;
  int first_div4 = -1;
  int div4_total = 0;
  int div4_edges[$];

  // Judge no edge before the first release of rst_n
  bit monitoring = 1'b0;

  always @(posedge clk_div4) begin
    if (monitoring && !scan_mode) begin
      if ((div4_since_start > 0) && (core_edge() - div4_last < 4)) begin
        fail($sformatf("clk_div4 cycle of %0d core cycles", core_edge() - div4_last));
      end
      if (div4_since_start == 0) begin
        first_div4 = core_edge();
        if (start_edge_expected >= 0) begin
          if (core_edge() != start_edge_expected + (wrong_expectation ? 1 : 0)) begin
            fail($sformatf("first clk_div4 edge at %0d, expected %0d", core_edge(), start_edge_expected + (wrong_expectation ? 1 : 0)));
          end
        end else if (!fe_edges.exists(core_edge() - 4) || (core_edge() - 4 < start_window_low) || (core_edge() - 4 > start_window_high)) begin
          fail($sformatf("restart edge %0d not 4 after a sample edge in %0d..%0d", core_edge(), start_window_low, start_window_high));
        end
      end
      if (div4_since_start == 1 && div_rst_n !== 1'b0) begin
        fail("divided reset released before the second clk_div4 edge");
      end
      div4_last = core_edge();
      div4_edges.push_back(core_edge());
      div4_since_start++;
      div4_total++;
    end
  end

  int div4_scan = 0;
  int div2_scan = 0;
  always @(posedge clk_div4) begin
    if (scan_mode) begin
      div4_scan++;
    end
  end

  always @(posedge clk_div2) begin
    if (scan_mode) begin
      div2_scan++;
    end
  end

  always @(posedge clk_div2) begin
    if (monitoring && !scan_mode) begin
      if ((div2_last >= 0) && (core_edge() - div2_last < 2) && running) begin
        fail("clk_div2 cycle shorter than two core cycles");
      end
      div2_last = core_edge();
    end
  end

  // Check every core cycle in its middle
  bit         have_previous = 1'b0;
  logic [1:0] previous_phase;
  logic       previous_advance;
  logic       previous_running;
  logic       previous_west;
  logic       previous_east;
  int         paused_cycles = 0;
  int         resync_count = 0;
  int         checked_samples = 0;
  int         copies = 0;
  int         start_copies = 0;

  always @(negedge clk_core) begin
    if (monitoring && !scan_mode) begin
      automatic int cycle = $rtoi(($realtime - CORE_PERIOD) / CORE_PERIOD + 0.5);
      automatic bit div4_here = div4_last == cycle;
      automatic bit div2_here = div2_last == cycle;
      if ($isunknown({clk_div4, clk_div2, phase, advance, running, phase_west, phase_east, engine_sample, copy_instant})) begin
        fail("unknown value on a clock generator output");
      end

      // The copy marks the counted phase 3 cycle of sample 127 of a window
      if (core_rst_n && (copy_instant !== (advance && (phase == 2'd3) && (engine_sample[6:0] == 7'd127)))) begin
        fail($sformatf("copy_instant %b with advance %b, phase %0d, engine_sample %0d", copy_instant, advance, phase, engine_sample));
      end
      if (copy_instant) begin
        copies++;
        if (div4_since_start == 0) begin
          start_copies++;
        end
      end

      // Before sample 0 is captured the engines count samples 1 and 2 on their own
      if (core_rst_n && running && (div4_since_start < 3)) begin
        automatic int lead = (div4_since_start == 0) ? SAMPLE_WRAP - 1 : div4_since_start + (wrong_expectation ? 1 : 0);
        if (int'(engine_sample) != lead) begin
          fail($sformatf("engine_sample %0d after %0d clk_div4 edges, expected %0d", engine_sample, div4_since_start, lead));
        end
      end
      if (have_previous && core_rst_n) begin
        if ((previous_west !== div4_here) || (previous_east !== div4_here)) begin
          fail("phase_west or phase_east not high exactly before a clk_div4 edge");
        end
        if (div4_here && ((fe_stretch_base < 0) || (cycle <= fe_stretch_base) || (cycle >= fe_stretch_edge + 4))) begin
          if (!fe_edges.exists(cycle)) begin
            fail("clk_div4 edge off the front end's sample edges");
          end
        end
        if (div4_here && !(previous_advance && previous_phase == 2'd3)) begin
          fail("clk_div4 edge without phase 3 and advance");
        end
        if (div2_here !== (previous_advance && previous_phase[0])) begin
          fail("clk_div2 edge does not follow phase and advance");
        end
        if (previous_advance && (phase != previous_phase + 2'd1)) begin
          fail("phase did not step in a counting cycle");
        end
        if (!previous_advance && (phase != previous_phase)) begin
          fail("phase moved in a paused or stopped cycle");
        end
        if (!running && advance) begin
          fail("advance before the dividers start");
        end
      end
      if (running && !advance) begin
        paused_cycles++;
      end
      if (resync_event) begin
        resync_count++;
      end
      if (div_rst_n && !index_jumped && (sample_index != 24'(SAMPLE_WRAP - 1) || div4_since_start > 3)) begin
        automatic int expected = (int'(sample_index) + 3) % SAMPLE_WRAP;
        if (int'(engine_sample) != expected) begin
          fail($sformatf("engine_sample %0d in period %0d, expected %0d", engine_sample, sample_index, expected));
        end
        checked_samples++;
      end
      have_previous = 1'b1;
      previous_phase = phase;
      previous_advance = advance;
      previous_running = running;
      previous_west = phase_west;
      previous_east = phase_east;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic check_start(input string label);
    wait (div4_since_start >= 3);
    if (start_copies != 1) begin
      fail($sformatf("%s: %0d copies before the first clk_div4 edge, expected 1", label, start_copies));
    end
    @(negedge clk_core);
    if (div_rst_n !== 1'b1) begin
      fail({label, ": divided reset not released after the second clk_div4 edge"});
    end
    if (sample_index != 24'd0) begin
      fail({label, ": sample 0 not captured at the third clk_div4 edge"});
    end
    if (div4_last != first_div4 + 8) begin
      fail({label, ": third clk_div4 edge not 8 core cycles after the first"});
    end
    $display("%s: first clk_div4 edge at core edge %0d, sample 0 at %0d", label, first_div4, div4_last);
  endtask

  task automatic rephase(input int shift);
    automatic int resync_before = resync_count;
    automatic int paused_before = paused_cycles;
    automatic int edges_between = 0;
    automatic int base;
    automatic int moved;
    @(posedge clk_core);
    fe_stretch = shift;
    wait (fe_stretch_edge > fe_stretch_base && fe_stretch_base >= 0 && fe_stretch == 0);
    base = fe_stretch_base;
    moved = fe_stretch_edge;
    wait_core(moved + 8 - core_edge());
    @(negedge clk_core);
    if (div4_last != moved + 8) begin
      fail($sformatf("shift %0d: no clk_div4 edge at the realigned sample edge %0d", shift, moved + 8));
    end
    foreach (div4_edges[i]) begin
      if ((div4_edges[i] > base) && (div4_edges[i] <= moved + 8)) begin
        edges_between++;
      end
    end
    if (edges_between != 3) begin
      fail($sformatf("shift %0d: %0d clk_div4 edges from a sample to the realigned one, expected 3", shift, edges_between));
    end
    if (resync_count - resync_before != 1) begin
      fail($sformatf("shift %0d: %0d resync events", shift, resync_count - resync_before));
    end
    if (paused_cycles - paused_before != shift) begin
      fail($sformatf("shift %0d: paused %0d cycles", shift, paused_cycles - paused_before));
    end
    $display("shift %0d: paused %0d core cycles, in step again at core edge %0d", shift, paused_cycles - paused_before, moved + 8);
    $display("shift %0d: the sample launched at core edge %0d is captured %0d core cycles later", shift, moved, base + 8 - moved);
    fe_stretch_base = -1;
    wait_core(40);
  endtask

  initial begin
    automatic int rise;
    automatic int edges_during_reset;
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    $display("clkgen: reset and first start");
    wait_core(5 + $urandom % 4);
    #($urandom % 6);
    monitoring = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    rise = core_edge();
    wait_core(8);
    do begin
      @(negedge clk_core);
    end while (fe_countdown != 1);
    start_edge_expected = $rtoi(($realtime - CORE_PERIOD) / CORE_PERIOD + 0.5) + 1 + 4;
    fe_toggling = 1'b1;
    check_start("first start");
    if (!running) fail("running low after the start");
    wait_core(80);
    if (resync_count != 0) fail("resync event at the start");

    $display("clkgen: re-phasing by one, two and three core cycles");
    rephase(1);
    rephase(2);
    rephase(3);
    rephase(2);

    $display("clkgen: engine_sample across the wrap");
    index_jump_at = int'(sample_index) + 3;
    wait_core(60);

    $display("clkgen: rst_n alone in mid-run");
    @(posedge clk_core);
    #1.0;
    rst_n = 1'b0;
    #0.5;
    if (running || core_rst_n || div_rst_n) fail("rst_n did not reset at once");
    edges_during_reset = div4_total;
    wait_core(16);
    #2.0;
    rst_n = 1'b1;
    rise = core_edge();
    div4_since_start = 0;
    start_copies = 0;
    start_edge_expected = -1;
    start_window_low = rise;
    start_window_high = rise + 12;
    wait (div4_total > edges_during_reset);
    if (core_edge() - rise < 4) fail("clk_div4 ran during or right after rst_n");
    check_start("restart");
    wait_core(60);
    rephase(1);

    $display("clkgen: scan mode");
    scan_mode = 1'b1;
    repeat (22) @(posedge scan_clk);
    if (div4_scan < 20 || div2_scan < 20) fail("divided clocks not open in shift");
    if (clk_core_root !== scan_clk || hclk_root !== scan_clk) fail("root muxes do not select scan_clk");

    if (checked_samples < 100) fail("too few engine_sample checks");
    if (copies < 2) fail("too few copies");
    if (errors == 0) begin
      $display("clkgen: %0d sample periods checked, %0d copies", checked_samples, copies);
      $display("TEST PASS");
    end else begin
      $error("clkgen: %0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $error("clkgen: watchdog");
    $finish;
  end

endmodule
