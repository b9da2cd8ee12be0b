// Register file testbench

`timescale 1ns/1ps

module tb_regfile #(
  parameter int FINGERS = 8
);

  localparam int ENGINES = FINGERS / 4;
  localparam real CORE_PERIOD = 6.45;
  localparam logic [31:0] ID_VALUE = 32'h5043_4300 | FINGERS;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0102;

  real hclk_half;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n;
  logic        div_rst_n;
  logic        hclk_rst_n;
  logic        hclk_address_rst_n;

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

  logic                     running = 1'b0;
  logic                     resync_event;
  logic                     clip_event;
  logic                     copy_instant = 1'b0;
  logic [ENGINES-1:0]       bus_select;
  logic                     bus_write;
  logic [13:0]              bus_address;
  logic [31:0]              bus_wdata;
  logic [ENGINES-1:0]       bus_done;
  logic [ENGINES-1:0]       bus_error;
  logic [ENGINES-1:0][31:0] bus_rdata;
  logic                     commit;
  logic [FINGERS-1:0]       commit_restart;
  logic [31:0]              own_code;
  logic [4:0]               mu;
  logic [4:0]               dll_p;
  logic [4:0]               dll_i;
  logic [4:0]               pll_p;
  logic [4:0]               pll_i;
  logic                     gain_on;
  logic                     pll_on;
  logic                     dll_on;
  logic [31:0]              far_code;
  logic [FINGERS-1:0]       far_enable;
  logic [FINGERS*7-1:0]     far_delay;
  logic [FINGERS-1:0]       far_restart;

  int errors = 0;
  bit wrong_expectation = 1'b0;


  pcc_reset u_reset (
    .clk_core_root      (clk_core),
    .clk_div4           (1'b0),
    .hclk_root          (hclk),
    .scan_mode          (1'b0),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .div_rst_n          (div_rst_n),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_address_rst_n (hclk_address_rst_n)
  );

  pcc_regfile #(
    .FINGERS (FINGERS)
  ) dut (
    .hclk               (hclk),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_address_rst_n (hclk_address_rst_n),
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .running            (running),
    .resync_event       (resync_event),
    .clip_event         (clip_event),
    .bus_select         (bus_select),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata),
    .copy_instant       (copy_instant),
    .commit             (commit),
    .commit_restart     (commit_restart),
    .own_code           (own_code),
    .mu                 (mu),
    .dll_p              (dll_p),
    .dll_i              (dll_i),
    .pll_p              (pll_p),
    .pll_i              (pll_i),
    .gain_on            (gain_on),
    .pll_on             (pll_on),
    .dll_on             (dll_on),
    .far_code           (far_code),
    .far_enable         (far_enable),
    .far_delay          (far_delay),
    .far_restart        (far_restart)
  );

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %t: %s", $realtime, text);
  endtask

  // Drive unrelated clocks
  initial begin
    hclk_half = (19.0 + 2.0 * ($urandom % 1000) / 1000.0) / 2.0;
    #(5.0 * ($urandom % 1000) / 1000.0);
    forever #(hclk_half) hclk = ~hclk;
  end

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Model the engines
  // Each answers after one to six cycles and errs on a locked table or a
  // write to F_GAIN_NOW or F_CODE_NOW.
  logic [31:0] engine_memory [int];
  bit          table_locked [ENGINES];
  int          select_count = 0;
  int          engine_countdown [ENGINES];
  logic [13:0] engine_address [ENGINES];
  logic [31:0] engine_wdata [ENGINES];
  logic        engine_write [ENGINES];

  function automatic int owner_engine(input logic [13:0] address);
    if (address >= 14'h2000) begin
      return (int'(address) - 'h2000) / 'h600;
    end
    return (int'(address) - 'h100) / 'h80;
  endfunction

  function automatic bit engine_refuses(input logic [13:0] address, input logic write);
    if (address >= 14'h2000) begin
      return table_locked[owner_engine(address)];
    end
    return write && (address[4:2] >= 3'd6);
  endfunction

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_model
    always @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        engine_countdown[e] <= 0;
        bus_done[e] <= 1'b0;
        bus_error[e] <= 1'b0;
        bus_rdata[e] <= '0;
      end else begin
        bus_done[e] <= 1'b0;
        if (bus_select[e]) begin
          select_count++;
          if (engine_countdown[e] != 0) begin
            fail($sformatf("engine %0d selected while busy", e));
          end
          if (owner_engine(bus_address) != e) begin
            fail($sformatf("engine %0d selected for address %h", e, bus_address));
          end
          if ($countones(bus_select) != 1) begin
            fail("more than one engine selected");
          end
          engine_address[e] <= bus_address;
          engine_wdata[e] <= bus_wdata;
          engine_write[e] <= bus_write;
          engine_countdown[e] <= 1 + $urandom % 6;
        end else if (engine_countdown[e] != 0) begin
          if ((bus_address != engine_address[e]) || (bus_write != engine_write[e]) || (bus_wdata != engine_wdata[e])) begin
            fail($sformatf("engine %0d access bus changed during its access", e));
          end
          if (engine_countdown[e] == 1) begin
            bus_done[e] <= 1'b1;
            bus_error[e] <= engine_refuses(engine_address[e], engine_write[e]);
            bus_rdata[e] <= engine_memory.exists(int'(engine_address[e])) ? engine_memory[int'(engine_address[e])] : 32'd0;
            if (engine_write[e] && !engine_refuses(engine_address[e], engine_write[e])) begin
              engine_memory[int'(engine_address[e])] = engine_wdata[e];
            end
          end
          engine_countdown[e] <= engine_countdown[e] - 1;
        end
      end
    end
  end

  // Watch the held bus
  // It must be stable for a core period before the core takes it. The core
  // idles in the first state of its enumeration, which is compared by value
  // because Verilator faults on enumeration items named through a
  // parameterized instance.
  realtime held_bus_changed = 0;
  always @(dut.request_address or dut.request_wdata or dut.request_size or dut.request_write) begin
    held_bus_changed = $realtime;
  end

  always @(posedge clk_core) begin
    if (core_rst_n && (dut.u_core.state == 0) && dut.u_core.request_sync && dut.u_core.hclk_alive_sync && dut.u_core.request_seen_low) begin
      if ($realtime - held_bus_changed < CORE_PERIOD) begin
        fail("held bus changed less than a core period before the core took it");
      end
    end
  end

  // Pulse the resync event
  // A collision request lines the pulse up with the cycle that clears STATUS.
  bit resync_request = 1'b0;
  bit collide = 1'b0;
  bit collided = 1'b0;
  always @(negedge clk_core) begin
    resync_event <= 1'b0;
    if (resync_request) begin
      resync_event <= 1'b1;
      resync_request = 1'b0;
    end
    if (collide && dut.u_core.status_clear) begin
      resync_event <= 1'b1;
      collided = 1'b1;
    end
  end

  task automatic pulse_resync();
    resync_request = 1'b1;
    wait (!resync_request);
    @(posedge clk_core);
  endtask

  // Pulse the clip event
  // A collision request holds it high through the cycle that clears CLIP.
  bit clip_request = 1'b0;
  bit clip_collide = 1'b0;
  bit clip_collided = 1'b0;
  always @(negedge clk_core) begin
    clip_event <= 1'b0;
    if (clip_request) begin
      clip_event <= 1'b1;
      clip_request = 1'b0;
    end
    if (clip_collide && dut.u_core.clip_clear) begin
      clip_event <= 1'b1;
      clip_collided = 1'b1;
    end
  end

  task automatic pulse_clip();
    clip_request = 1'b1;
    wait (!clip_request);
    @(posedge clk_core);
  endtask

  // Drive the engines' copy instant
  // A pulse of one core cycle every 30 to 90 cycles while copies run. A
  // collision request puts one on the cycle of the next commit pulse.
  bit copies_on = 1'b0;
  bit copy_request = 1'b0;
  bit copy_collide = 1'b0;
  bit copy_collided = 1'b0;
  int copy_countdown = 30;
  always @(negedge clk_core) begin
    copy_instant <= 1'b0;
    if (copy_collide && commit) begin
      copy_instant <= 1'b1;
      copy_collide = 1'b0;
      copy_collided = 1'b1;
    end else if (copy_request) begin
      copy_instant <= 1'b1;
      copy_request = 1'b0;
    end else if (copies_on) begin
      copy_countdown--;
      if (copy_countdown <= 0) begin
        copy_instant <= 1'b1;
        copy_countdown = 30 + $urandom % 61;
      end
    end
  end

  task automatic pulse_copy();
    copy_request = 1'b1;
    wait (!copy_request);
    repeat (2) @(posedge clk_core);
  endtask

  // Watch the active outputs
  // They may move only at the edge that ends a commit cycle.
  logic [255:0] active_previous;
  logic [255:0] active_now;
  logic         commit_last;
  assign active_now = 256'({own_code, far_code, mu, dll_p, dll_i, pll_p, pll_i, gain_on, pll_on, dll_on, far_enable, far_delay});
  always @(negedge clk_core) begin
    if (core_rst_n && (active_now !== active_previous) && !commit_last) begin
      fail("active settings moved outside a commit");
    end
    active_previous = active_now;
    commit_last = commit;
  end

  // Watch the commit pulse
  int commit_count = 0;
  logic commit_previous = 1'b0;
  always @(posedge clk_core) begin
    if (commit && commit_previous) begin
      fail("commit longer than one cycle");
    end
    if (commit) begin
      commit_count++;
    end
    commit_previous = commit;
  end

  // Model the far restart requests
  // Each performed COMMIT queues its bits 27:16 in bus order and its commit
  // pulse sets them. A copy instant takes and clears the requests, except
  // those set by a commit in its own cycle.
  logic [FINGERS-1:0] restart_masks [$];
  logic [FINGERS-1:0] restart_model = '0;
  int                 copies_taken = 0;
  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart_model <= '0;
    end else begin
      automatic logic [FINGERS-1:0] mask = '0;
      if (commit) begin
        if (restart_masks.size() == 0) begin
          fail("commit pulse with no COMMIT performed");
        end else begin
          mask = restart_masks.pop_front();
        end
      end
      if (copy_instant) begin
        copies_taken++;
      end
      restart_model <= mask | (copy_instant ? '0 : restart_model);
    end
  end

  // Report each stretch of disagreement once
  bit restart_differs = 1'b0;
  always @(negedge clk_core) begin
    if (core_rst_n && (far_restart !== restart_model)) begin
      if (!restart_differs) begin
        fail($sformatf("far restart requests %b, expected %b", far_restart, restart_model));
      end
      restart_differs = 1'b1;
    end else begin
      restart_differs = 1'b0;
    end
  end

  // Run the AHB master
  typedef struct packed {
    logic        other;
    logic        write;
    logic [13:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct packed {
    logic        error;
    logic        aborted;
    logic [31:0] rdata;
  } result_t;

  event      data_phase_begun;
  transfer_t request_queue [$];
  result_t   result_queue [$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit        address_valid = 1'b0;
  bit        data_valid = 1'b0;
  bit        error_first = 1'b0;
  int        wait_cycles = 0;
  int        hclk_count = 0;
  int        result_edge = 0;

  // Model a second slave
  // Its transfers have random wait states, during which the next address
  // phase for this slave is already on the bus with hready low.
  logic other_ready = 1'b1;
  logic other_phase;
  assign other_phase = data_valid && data_transfer.other;
  assign hready = other_phase ? other_ready : hreadyout;

  task automatic drive_bus();
    other_ready = ($urandom % 3) == 0;
    hsel = address_valid && !address_transfer.other;
    htrans = address_valid ? 2'b10 : 2'b00;
    haddr = address_valid ? address_transfer.address : 14'(($urandom % 4096) * 4);
    hwrite = address_valid ? address_transfer.write : 1'($urandom);
    hsize = address_valid ? address_transfer.size : 3'd2;
    hwdata = data_valid ? data_transfer.wdata : $urandom;
  endtask

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      if (data_valid && !data_transfer.other) begin
        result_queue.push_back('{error: 1'b0, aborted: 1'b1, rdata: '0});
      end
      if (address_valid && !address_transfer.other) begin
        result_queue.push_back('{error: 1'b0, aborted: 1'b1, rdata: '0});
      end
      while (request_queue.size() > 0) begin
        if (!request_queue.pop_front().other) begin
          result_queue.push_back('{error: 1'b0, aborted: 1'b1, rdata: '0});
        end
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_first = 1'b0;
      wait_cycles = 0;
      drive_bus();
    end else begin
      automatic logic ready_now = hready;
      automatic logic response_now = hresp;
      automatic logic [31:0] rdata_now = hrdata;
      hclk_count++;
      if ($isunknown({ready_now, response_now})) begin
        fail("hreadyout or hresp unknown");
      end
      if (other_phase && (!hreadyout || response_now)) begin
        fail("response to another slave's transfer");
      end
      if (error_first && !(ready_now && response_now)) begin
        fail("ERROR response not two cycles");
      end
      if (ready_now && response_now && !error_first) begin
        fail("ERROR completed without its first cycle");
      end
      error_first = !ready_now && response_now;
      if (ready_now) begin
        if (data_valid && !data_transfer.other) begin
          result_queue.push_back('{error: response_now, aborted: 1'b0, rdata: rdata_now});
          result_edge = hclk_count;
        end else if (response_now) begin
          fail("hresp with no transfer");
        end
        data_valid = address_valid;
        data_transfer = address_transfer;
        if (data_valid && !data_transfer.other) begin
          -> data_phase_begun;
        end
        address_valid = 1'b0;
        if (request_queue.size() > 0) begin
          address_transfer = request_queue.pop_front();
          address_valid = 1'b1;
        end
        wait_cycles = 0;
      end else begin
        if (!data_valid) begin
          fail("wait state with no transfer");
        end
        wait_cycles++;
        if (wait_cycles == 500) begin
          fail("transfer hung");
        end
      end
      #1.0;
      drive_bus();
    end
  end

  // Model the registers
  logic [31:0] pending [int];
  logic [31:0] engine_mirror [int];
  logic [31:0] active [int];
  logic        resync_model = 1'b0;
  logic        clip_model = 1'b0;

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      'h010, 'h014: return 32'hFFFF_FFFF;
      'h018: return 32'h001F_1F1F;
      'h01C: return 32'h0700_1F1F;
      default: begin
        if (address >= 'h400 && address < 'h400 + 'h10 * FINGERS) begin
          return (address[3:0] == 4'h0) ? 32'h1 : 32'h7F;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic bit is_pending_register(input int address);
    if (address >= 'h010 && address <= 'h01C) begin
      return 1'b1;
    end
    return (address >= 'h400) && (address < 'h400 + 'h10 * FINGERS) && (address[3:0] <= 4'h4) && (address[1:0] == 2'd0);
  endfunction

  function automatic bit is_engine_register(input int address);
    if (address >= 'h100 && address < 'h100 + 'h20 * FINGERS) begin
      return 1'b1;
    end
    return (address >= 'h2000) && (address < 'h2000 + 'h600 * ENGINES);
  endfunction

  function automatic void reset_model();
    foreach (pending[a]) begin
      pending[a] = 32'd0;
      active[a] = 32'd0;
    end
    resync_model = 1'b0;
    clip_model = 1'b0;
  endfunction

  // Work out what a transfer must give, in bus order
  function automatic result_t predict(input transfer_t t);
    automatic int a = int'(t.address);
    automatic result_t r = '{error: 1'b0, aborted: 1'b0, rdata: 32'd0};
    if ((t.size != 3'd2) || (t.address[1:0] != 2'd0)) begin
      r.error = 1'b1;
    end else if (a == 'h000) begin
      r.error = t.write;
      r.rdata = wrong_expectation ? ID_VALUE + 1 : ID_VALUE;
    end else if (a == 'h004) begin
      r.error = t.write;
      r.rdata = VERSION_VALUE;
    end else if (a == 'h008) begin
      if (t.write) begin
        foreach (pending[k]) begin
          active[k] = pending[k];
        end
        restart_masks.push_back(t.wdata[16 +: FINGERS]);
      end
    end else if (a == 'h00C) begin
      if (t.write && t.wdata[0]) begin
        resync_model = 1'b0;
      end
      if (t.write && t.wdata[2]) begin
        clip_model = 1'b0;
      end
      r.rdata = {29'd0, clip_model, running, resync_model};
    end else if (is_pending_register(a)) begin
      if (t.write) begin
        pending[a] = t.wdata & register_mask(a);
      end
      r.rdata = pending[a];
    end else if (is_engine_register(a)) begin
      r.error = engine_refuses(t.address, t.write);
      r.rdata = engine_mirror.exists(a) ? engine_mirror[a] : 32'd0;
      if (t.write && !r.error) begin
        engine_mirror[a] = t.wdata;
      end
    end else begin
      r.error = 1'b1;
    end
    return r;
  endfunction

  // Run transfers back to back and check each result
  task automatic run(input transfer_t transfers [$]);
    automatic result_t expected [$];
    automatic int count = 0;
    foreach (transfers[i]) begin
      expected.push_back(transfers[i].other ? result_t'(0) : predict(transfers[i]));
      request_queue.push_back(transfers[i]);
      count += transfers[i].other ? 0 : 1;
    end
    wait (result_queue.size() >= count);
    foreach (transfers[i]) begin
      automatic result_t got;
      if (transfers[i].other) begin
        continue;
      end
      got = result_queue.pop_front();
      if (got.aborted) begin
        fail($sformatf("transfer at %h aborted", transfers[i].address));
      end else if (got.error !== expected[i].error) begin
        fail($sformatf("%s %h size %0d: error %b, expected %b", transfers[i].write ? "write" : "read", transfers[i].address, transfers[i].size, got.error, expected[i].error));
      end else if (!transfers[i].write && !got.error && (got.rdata !== expected[i].rdata)) begin
        fail($sformatf("read %h gave %h, expected %h", transfers[i].address, got.rdata, expected[i].rdata));
      end
    end
  endtask

  function automatic transfer_t write_of(input int address, input logic [31:0] data);
    return '{other: 1'b0, write: 1'b1, address: 14'(address), size: 3'd2, wdata: data};
  endfunction

  function automatic transfer_t read_of(input int address);
    return '{other: 1'b0, write: 1'b0, address: 14'(address), size: 3'd2, wdata: 32'd0};
  endfunction

  task automatic write_check(input int address, input logic [31:0] data);
    automatic transfer_t t [$];
    t.push_back(write_of(address, data));
    t.push_back(read_of(address));
    run(t);
  endtask

  task automatic single(input transfer_t one);
    automatic transfer_t t [$];
    t.push_back(one);
    run(t);
  endtask

  // Compare the active outputs with the model
  task automatic check_active(input string label);
    automatic logic [31:0] loop_a = active['h018];
    automatic logic [31:0] loop_b = active['h01C];
    repeat (3) @(posedge clk_core);
    if (own_code !== active['h010] || far_code !== active['h014]) begin
      fail({label, ": active codes differ"});
    end
    if ({mu, dll_p, dll_i} !== {loop_a[4:0], loop_a[12:8], loop_a[20:16]}) begin
      fail({label, ": active LOOP_A differs"});
    end
    if ({pll_p, pll_i, gain_on, pll_on, dll_on} !== {loop_b[4:0], loop_b[12:8], loop_b[24], loop_b[25], loop_b[26]}) begin
      fail({label, ": active LOOP_B differs"});
    end
    for (int m = 0; m < FINGERS; m++) begin
      automatic logic [31:0] enable_word = active['h400 + 'h10 * m];
      automatic logic [31:0] delay_word = active['h404 + 'h10 * m];
      automatic logic [6:0] delay_now = 7'(far_delay >> (7 * m));
      if ((far_enable[m] !== enable_word[0]) || (delay_now !== delay_word[6:0])) begin
        fail($sformatf("%s: active far finger %0d differs", label, m));
      end
    end
  endtask

  // Wait for an idle bus
  task automatic wait_idle();
    wait (request_queue.size() == 0 && !address_valid && !data_valid);
  endtask

  // Release hresetn just after an hclk edge with a transfer already on the bus
  task automatic release_hresetn_with(input transfer_t t);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    address_transfer = t;
    address_valid = 1'b1;
    drive_bus();
  endtask

  // Start a write and reset during it
  task automatic write_with_reset(input int address, input logic [31:0] data, input bit hclk_side, input bit core_side, input int delay, output result_t got);
    result_queue.delete();
    request_queue.push_back(write_of(address, data));
    @(posedge hclk);
    repeat (delay) @(posedge clk_core);
    #1.0;
    if (hclk_side) hresetn = 1'b0;
    if (core_side) rst_n = 1'b0;
    if (!hclk_side) begin
      wait (result_queue.size() >= 1);
    end
    repeat (8) @(posedge hclk);
    repeat (20) @(posedge clk_core);
    wait (result_queue.size() >= 1);
    got = result_queue.pop_front();
  endtask

  // Count the acknowledges of the core
  int acknowledges = 0;
  always @(posedge dut.acknowledge) begin
    acknowledges++;
  end

  // Cut one access by rst_n alone, offset after its first data-phase cycle
  // answered tells whether the core had acknowledged before the fall, late
  // whether the slave had not yet ended the access then, and edges at which
  // hclk edge after the fall it ended.
  task automatic cut_by_core_reset(input transfer_t one, input realtime offset, output result_t got, output bit answered, output bit late, output int edges);
    automatic int acknowledges_before;
    automatic int edges_before;
    result_queue.delete();
    acknowledges_before = acknowledges;
    request_queue.push_back(one);
    @(data_phase_begun);
    @(posedge hclk);
    #(offset);
    answered = acknowledges != acknowledges_before;
    late = result_queue.size() == 0;
    edges_before = hclk_count;
    rst_n = 1'b0;
    wait (result_queue.size() >= 1);
    got = result_queue.pop_front();
    edges = result_edge - edges_before;
    repeat (16) @(posedge clk_core);
    #1.3;
    rst_n = 1'b1;
    repeat (30) @(posedge clk_core);
    reset_model();
  endtask

  initial begin
    automatic transfer_t t [$];
    automatic result_t got;
    automatic logic [31:0] old_value;
    automatic logic [31:0] new_value;
    automatic logic [31:0] value;
    automatic int selects_before;
    automatic int commits_before;
    automatic bit answered;
    automatic bit late;
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    for (int a = 'h010; a <= 'h01C; a += 4) begin
      pending[a] = 32'd0;
      active[a] = 32'd0;
    end
    for (int m = 0; m < FINGERS; m++) begin
      pending['h400 + 'h10 * m] = 32'd0;
      pending['h404 + 'h10 * m] = 32'd0;
      active['h400 + 'h10 * m] = 32'd0;
      active['h404 + 'h10 * m] = 32'd0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      table_locked[e] = 1'b0;
    end
    $display("regfile: %0d fingers, hclk period %.3f ns, clk_core %.2f ns", FINGERS, 2.0 * hclk_half, CORE_PERIOD);

    drive_bus();
    #50;
    rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (40) @(posedge clk_core);

    $display("regfile: ID and the own registers");
    t.delete();
    t.push_back(read_of('h000));
    t.push_back(read_of('h004));
    run(t);
    copies_on = 1'b1;
    for (int a = 'h010; a <= 'h01C; a += 4) begin
      write_check(a, $urandom);
      write_check(a, 32'hFFFF_FFFF);
    end
    for (int m = 0; m < FINGERS; m++) begin
      write_check('h400 + 'h10 * m, $urandom);
      write_check('h404 + 'h10 * m, $urandom);
    end

    $display("regfile: ERROR cases");
    selects_before = select_count;
    t.delete();
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        t.push_back('{other: 1'b0, write: 1'b1, address: 14'h010, size: 3'(s), wdata: $urandom});
        t.push_back('{other: 1'b0, write: 1'b0, address: 14'h010, size: 3'(s), wdata: 32'd0});
      end
    end
    t.push_back('{other: 1'b0, write: 1'b1, address: 14'h012, size: 3'd2, wdata: $urandom});
    t.push_back('{other: 1'b0, write: 1'b0, address: 14'h011, size: 3'd2, wdata: 32'd0});
    t.push_back('{other: 1'b0, write: 1'b1, address: 14'h102, size: 3'd2, wdata: $urandom});
    t.push_back('{other: 1'b0, write: 1'b1, address: 14'h2000, size: 3'd0, wdata: $urandom});
    t.push_back(write_of('h000, $urandom));
    t.push_back(write_of('h004, $urandom));
    t.push_back(read_of('h004));
    begin
      automatic int unmapped [13] = '{'h0E0, 'h020, 'h0FC, 'h100 + 'h20 * FINGERS, 'h3FC, 'h408, 'h40C, 'h400 + 'h10 * FINGERS, 'h7FC, 'h800, 'h1FFC, 'h2000 + 'h600 * ENGINES, 'h3FFC};
      foreach (unmapped[i]) begin
        t.push_back(write_of(unmapped[i], $urandom));
        t.push_back(read_of(unmapped[i]));
      end
    end
    t.push_back(read_of('h010));
    run(t);
    if (select_count != selects_before) begin
      fail("an erroneous access reached an engine");
    end

    $display("regfile: engine accesses");
    for (int f = 0; f < FINGERS; f++) begin
      write_check('h100 + 'h20 * f, $urandom);
      write_check('h104 + 'h20 * f + 4 * ($urandom % 6), $urandom);
      single(write_of('h118 + 'h20 * f, $urandom));
      single(write_of('h11C + 'h20 * f, $urandom));
    end
    for (int e = 0; e < ENGINES; e++) begin
      write_check('h2000 + 'h600 * e, $urandom);
      write_check('h2000 + 'h600 * e + 'h5FC, $urandom);
      write_check('h2000 + 'h600 * e + 8 * ($urandom % 192) + 4, $urandom);
    end
    table_locked[ENGINES - 1] = 1'b1;
    write_check('h2000 + 'h600 * (ENGINES - 1), $urandom);
    if (ENGINES > 1) begin
      write_check('h2000, $urandom);
    end
    table_locked[ENGINES - 1] = 1'b0;
    single(read_of('h2000 + 'h600 * (ENGINES - 1)));

    $display("regfile: COMMIT");
    copies_on = 1'b0;
    repeat (4) @(posedge clk_core);
    pulse_copy();
    commits_before = commit_count;
    t.delete();
    for (int a = 'h010; a <= 'h01C; a += 4) begin
      t.push_back(write_of(a, $urandom));
    end
    for (int m = 0; m < FINGERS; m++) begin
      t.push_back(write_of('h400 + 'h10 * m, $urandom));
      t.push_back(write_of('h404 + 'h10 * m, $urandom));
    end
    t.push_back(write_of('h008, 32'h00A5_0C3A));
    t.push_back(write_of('h010, 32'h1234_5678));
    t.push_back(read_of('h008));
    run(t);
    check_active("after COMMIT");
    if (commit_count != commits_before + 1) fail("COMMIT did not give one commit pulse");
    if (commit_restart !== FINGERS'(32'h0C3A)) fail($sformatf("commit_restart %h", commit_restart));
    if (far_restart !== FINGERS'(32'h00A5)) fail($sformatf("far restart requests %b after COMMIT", far_restart));
    if (own_code === 32'h1234_5678) fail("a write after COMMIT was copied");
    single(write_of('h008, 32'h0000_0000));
    check_active("after a second COMMIT");
    if (far_restart !== FINGERS'(32'h00A5)) fail("far restart requests changed by a COMMIT without their bits");

    $display("regfile: far restart requests");
    pulse_copy();
    if (far_restart !== '0) fail("a copy instant did not take the far restart requests");
    single(write_of('h008, 32'h0001_0000));
    single(write_of('h008, 32'h0001_0000));
    repeat (3) @(posedge clk_core);
    if (far_restart[0] !== 1'b1) fail("two COMMITs with one far restart bit left no request");
    single(write_of('h008, 32'h0001_0000 << (FINGERS - 1)));
    single(write_of('h008, 32'h0001_0000));
    repeat (3) @(posedge clk_core);
    if (far_restart !== (FINGERS'(1) | (FINGERS'(1) << (FINGERS - 1)))) fail($sformatf("requests of four COMMITs give %b", far_restart));
    pulse_copy();
    if (far_restart !== '0) fail("a copy instant left far restart requests");
    single(write_of('h008, 32'h0001_0000));
    copy_collided = 1'b0;
    copy_collide = 1'b1;
    single(write_of('h008, 32'h0002_0000));
    repeat (3) @(posedge clk_core);
    if (!copy_collided) fail("no copy instant met the commit pulse");
    if (far_restart !== FINGERS'(2)) fail($sformatf("COMMIT in the copy instant's cycle leaves requests %b, expected only finger 1", far_restart));
    pulse_copy();
    if (far_restart !== '0) fail("request of a COMMIT in a copy instant's cycle not taken by the next copy");
    copies_on = 1'b1;

    $display("regfile: STATUS");
    pulse_resync();
    resync_model = 1'b1;
    running = 1'b1;
    single(read_of('h00C));
    single(write_of('h00C, 32'h0000_0002));
    single(read_of('h00C));
    single(write_of('h00C, 32'h0000_0001));
    single(read_of('h00C));
    pulse_resync();
    collide = 1'b1;
    single(write_of('h00C, 32'h0000_0001));
    collide = 1'b0;
    resync_model = 1'b1;
    if (!collided) fail("the STATUS clear did not meet a resync event");
    single(read_of('h00C));
    running = 1'b0;
    single(write_of('h00C, 32'h0000_0001));
    single(read_of('h00C));

    $display("regfile: STATUS.CLIP");
    pulse_clip();
    clip_model = 1'b1;
    single(read_of('h00C));
    single(write_of('h00C, 32'h0000_0003));
    single(read_of('h00C));
    single('{other: 1'b0, write: 1'b1, address: 14'h00C, size: 3'd1, wdata: 32'h0000_0004});
    single(read_of('h00C));
    single(write_of('h00C, 32'h0000_0004));
    single(read_of('h00C));
    pulse_clip();
    clip_model = 1'b1;
    clip_collide = 1'b1;
    single(write_of('h00C, 32'h0000_0004));
    clip_collide = 1'b0;
    clip_model = 1'b1;
    if (!clip_collided) fail("the CLIP clear did not meet a clip event");
    single(read_of('h00C));
    single(write_of('h00C, 32'h0000_0004));
    single(read_of('h00C));
    pulse_clip();
    clip_model = 1'b1;

    $display("regfile: pipelined random traffic");
    for (int round = 0; round < 12; round++) begin
      t.delete();
      for (int i = 0; i < 16; i++) begin
        automatic int choice = $urandom % 6;
        automatic int a;
        case (choice)
          0: a = 'h010 + 4 * ($urandom % 4);
          1: a = 'h400 + 'h10 * ($urandom % FINGERS) + 4 * ($urandom % 2);
          2: a = 'h100 + 'h20 * ($urandom % FINGERS) + 4 * ($urandom % 6);
          3: a = 'h2000 + 4 * ($urandom % ('h600 * ENGINES / 4));
          4: a = 4 * ($urandom % 4096);
          default: a = 'h000;
        endcase
        if ($urandom % 4 == 0) begin
          t.push_back('{other: 1'b1, write: 1'($urandom), address: 14'(a), size: 3'd2, wdata: $urandom});
        end else if ($urandom % 2) begin
          t.push_back(write_of(a, $urandom));
        end else begin
          t.push_back(read_of(a));
        end
      end
      run(t);
    end

    $display("regfile: hresetn during a transfer");
    for (int step = 0; step < 90; step++) begin
      automatic int delay = step / 2;
      automatic int address = (step % 2) ? 'h010 : 'h2000 + 8 * step;
      old_value = (step % 2) ? pending['h010] : (engine_mirror.exists(address) ? engine_mirror[address] : 32'd0);
      new_value = $urandom;
      commits_before = commit_count;
      write_with_reset(address, new_value, 1'b1, 1'b0, delay, got);
      if (!got.aborted && got.error) fail("transfer cut by hresetn ended with ERROR");
      release_hresetn_with(read_of(address));
      wait (result_queue.size() >= 1);
      got = result_queue.pop_front();
      if (got.aborted || got.error) begin
        fail("first access after hresetn not performed");
      end else if ((got.rdata !== old_value) && (got.rdata !== new_value)) begin
        fail($sformatf("write cut by hresetn left %h, neither %h nor %h", got.rdata, old_value, new_value));
      end
      $display("hresetn %0d core cycles into a write of %h: %s", delay, address, (got.rdata === new_value) ? "performed" : "dropped");
      if (address == 'h010) begin
        pending['h010] = got.rdata;
      end else begin
        engine_mirror[address] = got.rdata;
      end
      check_active("after hresetn");
      if (commit_count != commits_before) fail("hresetn gave a commit");
      write_check('h014, $urandom);
    end
    begin
      result_queue.delete();
      @(posedge hclk);
      #1.0;
      hresetn = 1'b0;
      repeat (8) @(posedge hclk);
      release_hresetn_with(write_of('h018, 32'h0015_0A03));
      wait (result_queue.size() >= 1);
      got = result_queue.pop_front();
      if (got.error || got.aborted) fail("first write after hresetn not performed");
      pending['h018] = 32'h0015_0A03;
      single(read_of('h018));
      single(read_of('h00C));
    end

    $display("regfile: rst_n during a transfer");
    for (int delay = 0; delay < 32; delay++) begin
      write_with_reset('h010, $urandom, 1'b0, 1'b1, delay, got);
      if (got.aborted) fail("rst_n aborted the bus");
      $display("rst_n %0d core cycles into a write: %s", delay, got.error ? "ERROR" : "OKAY before the reset");
      t.delete();
      t.push_back(read_of('h010));
      request_queue.push_back(t[0]);
      wait (result_queue.size() >= 1);
      got = result_queue.pop_front();
      if (!got.error) fail("access while rst_n is low did not end with ERROR");
      repeat (16 - 8) @(posedge clk_core);
      rst_n = 1'b1;
      request_queue.push_back(write_of('h014, 32'hDEAD_BEEF));
      wait (result_queue.size() >= 1);
      got = result_queue.pop_front();
      if (!got.error) fail("access right after rst_n rose did not end with ERROR");
      repeat (30) @(posedge clk_core);
      reset_model();
      single(read_of('h010));
      single(read_of('h014));
      single(read_of('h00C));
      check_active("after rst_n");
      pulse_clip();
      clip_model = 1'b1;
    end

    $display("regfile: rst_n alone after the core has answered");
    begin
      automatic int table_address = 'h2000 + 'h600 * (ENGINES - 1) + 'h18;
      automatic int okay [4] = '{0, 0, 0, 0};
      automatic int late_cuts [4] = '{0, 0, 0, 0};
      automatic int last_okay = 0;
      automatic int edges;
      automatic string kinds [4] = '{"read of ID", "write to ID", "write to OWN_CODE", "table read"};
      single(write_of(table_address, 32'h5A5A_0F0F));
      for (int kind = 0; kind < 4; kind++) begin
        for (int step = 0; step < 53; step++) begin
          automatic transfer_t one;
          automatic realtime offset = 1.9 * step;
          case (kind)
            0: one = read_of('h000);
            1: one = write_of('h000, $urandom);
            2: one = write_of('h010, 32'h0000_0001 + $urandom % 'hFFFF);
            default: one = read_of(table_address);
          endcase
          cut_by_core_reset(one, offset, got, answered, late, edges);
          if (answered && late) begin
            late_cuts[kind]++;
            if (!got.error && (edges > last_okay)) begin
              last_okay = edges;
            end
          end
          if (!got.error) begin
            okay[kind]++;
          end
          if (got.aborted) begin
            fail("rst_n alone aborted the bus");
          end else if (!got.error && !answered) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY, but the core never answered", kinds[kind], offset));
          end else if (!got.error && (kind == 1)) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY", kinds[kind], offset));
          end else if (!got.error && (kind == 0) && (got.rdata !== ID_VALUE)) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY with %h", kinds[kind], offset, got.rdata));
          end else if (!got.error && (kind == 3) && (got.rdata !== 32'h5A5A_0F0F)) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY with %h", kinds[kind], offset, got.rdata));
          end
          if (kind == 2) begin
            single(read_of('h010));
          end
        end
        $display("rst_n alone during a %s: %0d of 53 ended OKAY, %0d cut after the core answered and before the slave ended it",
                 kinds[kind], okay[kind], late_cuts[kind]);
        if (late_cuts[kind] == 0) fail($sformatf("no %s was cut between the core's answer and the end of the access", kinds[kind]));
      end
      $display("rst_n alone: the last OKAY ended on hclk edge %0d after the fall", last_okay);
      if (last_okay > 3) fail("an access ended OKAY more than three hclk edges after rst_n fell");
      engine_mirror[table_address] = 32'h5A5A_0F0F;
    end

    $display("regfile: both resets during a transfer");
    for (int delay = 0; delay < 40; delay += 3) begin
      automatic int address = 'h2100 + 'h600 * (ENGINES - 1) + 8 * delay;
      old_value = engine_mirror.exists(address) ? engine_mirror[address] : 32'd0;
      new_value = $urandom;
      single(write_of('h01C, 32'h0700_0101));
      write_with_reset(address, new_value, 1'b1, 1'b1, delay, got);
      rst_n = 1'b1;
      release_hresetn_with(read_of(address));
      wait (result_queue.size() >= 1);
      got = result_queue.pop_front();
      if (got.aborted) fail("first access after both resets was lost");
      if (!got.error && (got.rdata !== old_value) && (got.rdata !== new_value)) fail("first read after both resets gave a torn value");
      $display("both resets %0d core cycles into a table write: first access after them %s", delay, got.error ? "ended with ERROR" : "performed");
      repeat (40) @(posedge clk_core);
      reset_model();
      single(read_of('h01C));
      t.delete();
      t.push_back(read_of(address));
      request_queue.push_back(t[0]);
      wait (result_queue.size() >= 1);
      got = result_queue.pop_front();
      if (got.error || ((got.rdata !== old_value) && (got.rdata !== new_value))) begin
        fail("table write cut by both resets was torn");
      end
      engine_mirror[address] = got.rdata;
    end

    wait_idle();
    if (errors == 0) begin
      $display("regfile: %0d hclk cycles, %0d engine selects, %0d copy instants", hclk_count, select_count, copies_taken);
      $display("TEST PASS");
    end else begin
      $error("regfile: %0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end


  // Stop a hung run
  initial begin
    #3000000;
    $error("regfile: watchdog");
    $finish;
  end

endmodule
