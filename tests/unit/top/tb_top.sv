// Top-level smoke testbench

`timescale 1ns/1ps

module tb_top;

  localparam real CORE_PERIOD = 6.45;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_strobe = 1'b0;
  logic        mod_i = 1'b0;
  logic        mod_q = 1'b0;
  logic        mod_valid = 1'b0;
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

  int errors = 0;
  bit wrong_expectation = 1'b0;

  assign hready = hreadyout;

  pcc dut (.*);

  task automatic fail(input string text);
    errors++;
    $display("FAIL at %t: %s", $realtime, text);
  endtask

  // Drive the clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #10.15 hclk = ~hclk;
  always #20.0 scan_clk = ~scan_clk;

  function automatic int core_edge();
    return $rtoi(($realtime - CORE_PERIOD / 2.0) / CORE_PERIOD + 0.5);
  endfunction

  // Model the front end
  // Each sample edge launches a new sample and toggles the strobe after it.
  bit fe_enabled = 1'b0;
  int fe_countdown = 4;
  int fe_stretch = 0;
  logic [23:0] launched [int];

  always @(posedge clk_core) begin
    fe_countdown--;
    if (fe_countdown == 0) begin
      automatic int here = core_edge();
      automatic logic [23:0] value = 24'($urandom);
      fe_countdown = 4 + fe_stretch;
      fe_stretch = 0;
      launched[here] = value;
      fork
        begin
          #1.5;
          {fe_i, fe_q} = value;
          #6.5;
          if (fe_enabled) begin
            fe_strobe = ~fe_strobe;
          end
        end
      join_none
    end
  end

  // Check the residual stream
  // With every finger off the residual is the captured sample itself.
  int div4_edges [$];
  int next_launch = -1;
  int residuals = 0;
  int checking = 0;

  always @(posedge dut.clk_div4) begin
    div4_edges.push_back(core_edge());
  end

  function automatic int launch_after(input int edge_index);
    for (int k = edge_index + 1; k < edge_index + 12; k++) begin
      if (launched.exists(k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  always @(posedge dut.clk_div4) begin
    #1.0;
    if (!rst_n && res_valid) begin
      fail("res_valid high during rst_n");
    end
    if (res_valid && checking) begin
      if (next_launch < 0) begin
        next_launch = div4_edges[div4_edges.size() - 1] - 20 + 8 + (wrong_expectation ? 4 : 0);
      end
      if (!launched.exists(next_launch)) begin
        fail($sformatf("no sample launched at core edge %0d", next_launch));
      end else if ({res_i, res_q} !== launched[next_launch]) begin
        fail($sformatf("residual %h, expected the sample %h launched at core edge %0d", {res_i, res_q}, launched[next_launch], next_launch));
      end
      residuals++;
      next_launch = launch_after(next_launch);
    end
    if (res_valid) begin
      far_step({res_i, res_q});
    end
  end

  // Model the far fingers
  // Window k uses the active far settings and restart requests as they stood
  // before the engines' copy instant for window k. The commit pulse tells
  // when the core performed each COMMIT.
  localparam int FAR = 8;

  typedef struct {
    logic [31:0]    code;
    logic [FAR-1:0] enable;
    int             delay [FAR];
    logic [FAR-1:0] restart;
  } far_copy_t;

  far_copy_t   far_pending;
  far_copy_t   far_active;
  far_copy_t   far_window;
  far_copy_t   far_copies [int];
  logic [FAR-1:0] far_requests;
  logic [FAR-1:0] commit_mask;
  bit          far_enabled [FAR];
  int          far_delay [FAR];
  bit          far_waiting [FAR];
  bit          far_running [FAR];
  int          far_sum [FAR][6];
  logic [49:0] far_expected [FAR][$];
  int          sample_number = 0;
  int          far_results = 0;
  int          copy_edge = 0;
  int          commit_edge = 0;

  function automatic void far_clear();
    far_pending.code = '0;
    far_pending.enable = '0;
    far_pending.restart = '0;
    for (int m = 0; m < FAR; m++) begin
      far_pending.delay[m] = 0;
      far_enabled[m] = 1'b0;
      far_delay[m] = 0;
      far_waiting[m] = 1'b0;
      far_running[m] = 1'b0;
    end
    far_active = far_pending;
    far_window = far_pending;
    far_copies.delete();
    far_requests = '0;
    sample_number = 0;
  endfunction

  initial begin
    far_clear();
    commit_mask = '0;
  end

  always @(negedge rst_n) begin
    far_clear();
  end

  // Follow the copy instant and the commit pulse
  always @(posedge clk_core) begin
    if (rst_n === 1'b1) begin
      if (dut.advance && (dut.phase == 2'd3) && (dut.engine_sample[6:0] == 7'd127)) begin
        automatic int window = (int'(dut.engine_sample[23:7]) + 1) % 98304;
        far_copies[window] = far_active;
        far_copies[window].restart = far_requests;
        far_requests = '0;
        copy_edge = core_edge();
      end
      if (dut.commit) begin
        far_active = far_pending;
        far_requests = far_requests | commit_mask;
        commit_edge = core_edge();
      end
    end
  end

  function automatic logic [15:0] far_scale(input int sum);
    automatic int scaled = sum >>> 3;
    if (scaled > 32767) begin
      return 16'h7FFF;
    end
    return 16'(scaled);
  endfunction

  // Despread one residual
  function automatic void far_step(input logic [23:0] residual);
    automatic int n = sample_number;
    automatic int value_i = int'(signed'(residual[23:12]));
    automatic int value_q = int'(signed'(residual[11:0]));
    sample_number++;
    if (n % 128 == 0 && far_copies.exists(n / 128)) begin
      far_window = far_copies[n / 128];
      for (int m = 0; m < FAR; m++) begin
        if (!far_window.enable[m]) begin
          far_waiting[m] = 1'b0;
          far_running[m] = 1'b0;
        end else if (!far_enabled[m] || far_window.restart[m] || (far_window.delay[m] != far_delay[m])) begin
          far_waiting[m] = 1'b1;
          far_running[m] = 1'b0;
        end
        far_enabled[m] = far_window.enable[m];
        far_delay[m] = far_window.delay[m];
      end
    end
    for (int m = 0; m < FAR; m++) begin
      automatic int p = ((n - far_delay[m]) % 128 + 128) % 128;
      automatic int chips [3] = '{((p + 2) % 128) >> 2, p >> 2, ((p + 126) % 128) >> 2};
      if (far_waiting[m] && (p == 0)) begin
        far_waiting[m] = 1'b0;
        far_running[m] = 1'b1;
      end
      if (!far_running[m]) begin
        continue;
      end
      for (int tap = 0; tap < 3; tap++) begin
        automatic int sign = far_window.code[chips[tap]] ? -1 : 1;
        if (p == 0) begin
          far_sum[m][2 * tap] = 0;
          far_sum[m][2 * tap + 1] = 0;
        end
        far_sum[m][2 * tap] += sign * value_i;
        far_sum[m][2 * tap + 1] += sign * value_q;
      end
      if (p == 127) begin
        for (int tap = 0; tap < 3; tap++) begin
          far_expected[m].push_back({2'(tap), far_scale(far_sum[m][2 * tap]), far_scale(far_sum[m][2 * tap + 1]), 16'(n)});
        end
      end
    end
  endfunction

  // Compare each despread result with the model
  // The model has its result first, since the bank sends it at least two
  // clk_div2 cycles after the residual reaches res_i and res_q.
  always @(posedge dut.clk_div2) begin
    #1.0;
    if (dsp_valid === 1'b1) begin
      automatic int m = int'(dsp_finger);
      if (m >= FAR || far_expected[m].size() == 0) begin
        fail($sformatf("far finger %0d sends tap %0d with no window of its own ended", m, dsp_tap));
      end else begin
        automatic logic [49:0] expected = far_expected[m].pop_front();
        far_results++;
        if ({dsp_tap, dsp_i, dsp_q} !== expected[49:16]) begin
          fail($sformatf("far finger %0d sends tap %0d %h %h, expected tap %0d %h %h for the window ending at sample %0d",
                         m, dsp_tap, dsp_i, dsp_q, expected[49:48], expected[47:32], expected[31:16], expected[15:0]));
        end
      end
    end
  end

  // Wait for the edge that ends the next copy instant's cycle
  task automatic wait_copy();
    automatic int seen = copy_edge;
    wait (copy_edge != seen);
  endtask

  // Check the phase outputs
  logic phase_before;
  always @(negedge clk_core) begin
    phase_before <= phase_west;
    if (phase_west !== phase_east) begin
      fail("phase_west and phase_east differ");
    end
  end
  always @(posedge clk_core) begin
    #1.0;
    if (rst_n && (dut.clk_div4 === 1'b1) !== (phase_before === 1'b1)) begin
      fail("phase_west does not mark the clk_div4 edge");
    end
  end

  // Run single AHB transfers
  task automatic ahb(input bit write, input int address, input logic [31:0] data, output logic error, output logic [31:0] rdata);
    automatic int cycles = 0;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 14'(address);
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hreadyout && cycles < 400);
    if (cycles >= 400) fail("AHB transfer hung");
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic expect_read(input int address, input logic [31:0] expected);
    automatic logic error;
    automatic logic [31:0] rdata;
    ahb(1'b0, address, 32'd0, error, rdata);
    if (error || rdata !== expected) begin
      fail($sformatf("read %h gave %h (error %b), expected %h", address, rdata, error, expected));
    end
  endtask

  task automatic expect_write(input int address, input logic [31:0] data, input logic error_expected);
    automatic logic error;
    automatic logic [31:0] rdata;
    if (!error_expected) begin
      far_pending_write(address, data);
    end
    ahb(1'b1, address, data, error, rdata);
    if (error !== error_expected) begin
      fail($sformatf("write %h ended with error %b, expected %b", address, error, error_expected));
    end
  endtask

  // Note a write in the far model before it is performed
  function automatic void far_pending_write(input int address, input logic [31:0] data);
    if (address == 'h014) begin
      far_pending.code = data;
    end else if (address == 'h008) begin
      commit_mask = data[16 +: FAR];
    end else if (address >= 'h400 && address < 'h400 + 'h10 * FAR && address[3:0] == 4'h0) begin
      far_pending.enable[(address - 'h400) / 'h10] = data[0];
    end else if (address >= 'h400 && address < 'h400 + 'h10 * FAR && address[3:0] == 4'h4) begin
      far_pending.delay[(address - 'h400) / 'h10] = int'(data[6:0]);
    end
  endfunction

  // Count the acknowledges of the core and the hclk edges
  int acknowledges = 0;
  int hclk_edges = 0;
  int cut_acknowledges;
  int cut_fall_edge;
  int cut_end_edge;
  bit cut_answered;
  bit cut_late;
  bit cut_ended;
  always @(posedge dut.u_regfile.acknowledge) begin
    acknowledges++;
  end
  always @(posedge hclk) begin
    hclk_edges++;
  end

  // Cut one access by rst_n alone, offset after its first data-phase cycle
  // answered tells whether the core had acknowledged before the fall, late
  // whether the access had not ended then, and edges on which hclk edge
  // after the fall it ended.
  task automatic ahb_cut(input bit write, input int address, input logic [31:0] data, input realtime offset,
                         output logic error, output logic [31:0] rdata, output bit answered, output bit late, output int edges);
    automatic int cycles = 0;
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 14'(address);
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cut_acknowledges = acknowledges;
    cut_ended = 1'b0;
    cut_fall_edge = -1;
    fork
      begin
        @(posedge hclk);
        #(offset);
        cut_answered = acknowledges != cut_acknowledges;
        cut_late = !cut_ended;
        cut_fall_edge = hclk_edges;
        rst_n = 1'b0;
      end
    join_none
    do begin
      @(posedge hclk);
      cycles++;
    end while (!hreadyout && cycles < 400);
    if (cycles >= 400) fail("AHB transfer hung");
    error = hresp;
    rdata = hrdata;
    cut_ended = 1'b1;
    cut_end_edge = hclk_edges;
    wait (rst_n === 1'b0);
    answered = cut_answered;
    late = cut_late;
    edges = cut_end_edge - cut_fall_edge;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    rst_n = 1'b1;
    checking = 1;

    $display("top: table access before the first strobe");
    repeat (40) @(posedge clk_core);
    expect_write('h2608, 32'hA1B2_C3D4, 1'b0);
    expect_read('h2608, 32'hA1B2_C3D4);
    expect_read('h00C, 32'h0000_0000);
    fe_enabled = 1'b1;

    $display("top: start and registers");
    repeat (40) @(posedge clk_core);
    expect_read('h000, 32'h5043_4308);
    expect_read('h004, 32'h0000_0102);
    expect_write('h004, 32'h0000_0103, 1'b1);
    expect_read('h00C, 32'h0000_0002);
    expect_write('h010, 32'hCAFE_F00D, 1'b0);
    expect_read('h010, 32'hCAFE_F00D);
    expect_write('h2008, 32'h1122_3344, 1'b0);
    expect_write('h200C, 32'h5566_7788, 1'b0);
    expect_read('h2008, 32'h1122_3344);
    expect_read('h200C, 32'h5566_7788);
    expect_write('h2C00, 32'h0, 1'b1);
    expect_write('h0104, 32'd131072, 1'b0);
    expect_read('h0104, 32'd131072);
    expect_write('h0104, 32'd5, 1'b1);
    expect_write('h0008, 32'h0000_0000, 1'b0);
    repeat (200) @(posedge clk_core);
    if (residuals < 20) fail("residual stream did not start");

    $display("top: re-phase by one core cycle");
    fe_stretch = 1;
    repeat (100) @(posedge clk_core);
    expect_read('h00C, 32'h0000_0003);
    expect_write('h00C, 32'h0000_0001, 1'b0);
    expect_read('h00C, 32'h0000_0002);

    $display("top: rst_n alone");
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #1.0;
    rst_n = 1'b1;
    next_launch = -1;
    repeat (100) @(posedge clk_core);
    expect_read('h010, 32'h0000_0000);
    expect_read('h2008, 32'h1122_3344);
    expect_read('h2608, 32'hA1B2_C3D4);
    repeat (100) @(posedge clk_core);

    $display("top: far settings changed across the copy instant");
    expect_write('h404, 32'd37, 1'b0);
    expect_write('h414, 32'd90, 1'b0);
    expect_write('h424, 32'd5, 1'b0);
    expect_write('h400, 32'd1, 1'b0);
    expect_write('h410, 32'd1, 1'b0);
    expect_write('h420, 32'd1, 1'b0);
    expect_write('h014, $urandom, 1'b0);
    expect_write('h008, 32'h0000_0000, 1'b0);
    wait_copy();
    wait_copy();
    begin
      automatic int between = 0;
      for (int round = 0; round < 30; round++) begin
        automatic int ahead = 24 - round;
        automatic int target;
        automatic int offset;
        expect_write('h014, $urandom, 1'b0);
        if (round % 3 == 2) begin
          expect_write('h414, (round % 2) ? 32'd90 : 32'd91, 1'b0);
        end
        wait_copy();
        target = copy_edge + 512 - ahead;
        while (core_edge() < target) begin
          @(posedge clk_core);
        end
        #(0.7 * (round % 5));
        expect_write('h008, (round % 4 == 1) ? 32'h0004_0000 : 32'h0000_0000, 1'b0);
        repeat (4) @(posedge clk_core);
        offset = commit_edge - copy_edge;
        if (offset > 256) begin
          offset -= 512;
        end
        $display("COMMIT performed %0d core edges from the nearest copy instant", offset);
        if (offset >= 0 && offset < 20) begin
          between++;
        end
      end
      $display("top: %0d COMMITs performed in the 20 core cycles after a copy instant", between);
      if (between < 3) fail("too few COMMITs performed just after a copy instant");
    end

    $display("top: far restart requested more than once in a window");
    for (int count = 1; count <= 3; count++) begin
      wait_copy();
      wait_copy();
      repeat (40) @(posedge clk_core);
      for (int k = 0; k < count; k++) begin
        expect_write('h008, 32'h0002_0000, 1'b0);
      end
      if (copy_edge + 512 - commit_edge < 100) fail("restart COMMITs too close to the next copy instant");
    end
    wait_copy();
    wait_copy();
    expect_write('h400, 32'd0, 1'b0);
    expect_write('h410, 32'd0, 1'b0);
    expect_write('h420, 32'd0, 1'b0);
    expect_write('h008, 32'h0000_0000, 1'b0);
    wait_copy();
    repeat (700) @(posedge clk_core);
    for (int m = 0; m < FAR; m++) begin
      if (far_expected[m].size() != 0) begin
        fail($sformatf("far finger %0d: %0d results not sent", m, far_expected[m].size()));
      end
    end
    $display("top: %0d despread results matched", far_results);
    if (far_results < 100) fail("too few despread results");

    $display("top: rst_n alone after the core has answered");
    begin
      automatic int okay [2] = '{0, 0};
      automatic int late_cuts [2] = '{0, 0};
      automatic int last_okay = 0;
      automatic string kinds [2] = '{"read of ID", "write to ID"};
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 40; step++) begin
          automatic realtime offset = 2.4 * step;
          automatic logic error;
          automatic logic [31:0] rdata;
          automatic bit answered;
          automatic bit late;
          automatic int edges;
          ahb_cut(kind == 1, 'h000, $urandom, offset, error, rdata, answered, late, edges);
          if (answered && late) begin
            late_cuts[kind]++;
            if (!error && (edges > last_okay)) begin
              last_okay = edges;
            end
          end
          if (!error) begin
            okay[kind]++;
          end
          if (!error && !answered) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY, but the core never answered", kinds[kind], offset));
          end else if (!error && (kind == 1)) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY", kinds[kind], offset));
          end else if (!error && (rdata !== 32'h5043_4308)) begin
            fail($sformatf("%s cut %.1f ns after its first data-phase cycle ended OKAY with %h", kinds[kind], offset, rdata));
          end
          repeat (20) @(posedge clk_core);
          #1.0;
          rst_n = 1'b1;
          next_launch = -1;
          repeat (60) @(posedge clk_core);
        end
        $display("rst_n alone during a %s: %0d of 40 ended OKAY, %0d cut after the core answered and before the access ended",
                 kinds[kind], okay[kind], late_cuts[kind]);
        if (late_cuts[kind] == 0) fail($sformatf("no %s was cut between the core's answer and the end of the access", kinds[kind]));
      end
      $display("rst_n alone: the last OKAY ended on hclk edge %0d after the fall", last_okay);
      if (last_okay > 3) fail("an access ended OKAY more than three hclk edges after rst_n fell");
    end
    repeat (100) @(posedge clk_core);

    if (scan_out !== 16'd0) fail("scan_out not tied low");
    if (errors == 0 && residuals > 60) begin
      $display("top: %0d residuals matched", residuals);
      $display("TEST PASS");
    end else begin
      $error("top: %0d errors, %0d residuals", errors, residuals);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #600000;
    $error("top: watchdog");
    $finish;
  end

endmodule
