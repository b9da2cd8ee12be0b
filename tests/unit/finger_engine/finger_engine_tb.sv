// Finger engine unit testbench

`timescale 1ns/1ps

module finger_engine_tb;

  localparam int MAX_OPS = 1024;
  localparam int MAX_SAMPLES = 4096;
  localparam logic [23:0] BEFORE_START = 24'hffffff;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic [1:0]       phase = 2'd0;
  logic             advance = 1'b0;
  logic [23:0]      engine_sample;
  logic             copy_instant;
  logic [11:0]      residual_i = 12'd0;
  logic [11:0]      residual_q = 12'd0;
  logic [31:0]      own_code;
  logic [4:0]       mu;
  logic [4:0]       dll_p;
  logic [4:0]       dll_i;
  logic [4:0]       pll_p;
  logic [4:0]       pll_i;
  logic             gain_on;
  logic             pll_on;
  logic             dll_on;
  logic [15:0]      replica_i;
  logic [15:0]      replica_q;
  logic             bus_select = 1'b0;
  logic             bus_write = 1'b0;
  logic [13:0]      bus_address = 14'd0;
  logic [31:0]      bus_wdata = 32'd0;
  logic             bus_done;
  logic             bus_error;
  logic [31:0]      bus_rdata;
  logic             commit = 1'b0;
  logic [3:0]       commit_restart = 4'd0;
  logic [3:0]       fetch_toggle;
  logic [3:0][16:0] fetch_symbol;
  logic [3:0]       fetch_done = 4'd0;
  logic [3:0][1:0]  fetch_data = '0;

  logic [79:0] ops [MAX_OPS];
  logic [31:0] expected [MAX_SAMPLES];
  logic [23:0] residuals [MAX_SAMPLES];
  logic [31:0] settings [12];
  string       folder;
  int          samples;
  int          op_count;
  int          errors = 0;
  int          checked = 0;
  int          nonzero = 0;
  int          period_index = 0;
  bit          running = 1'b0;
  bit          pauses = 1'b1;
  bit          fetch_slow = 1'b0;
  bit          lead_in = 1'b0;
  int          pause_left = 0;
  int          fetch_age [4];
  int          fetch_wait_limit [4];
  int          fetch_turn = 0;

  pcc_finger_engine #(.ENGINE(0)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .phase          (phase),
    .advance        (advance),
    .engine_sample  (engine_sample),
    .copy_instant   (copy_instant),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .own_code       (own_code),
    .mu             (mu),
    .dll_p          (dll_p),
    .dll_i          (dll_i),
    .pll_p          (pll_p),
    .pll_i          (pll_i),
    .gain_on        (gain_on),
    .pll_on         (pll_on),
    .dll_on         (dll_on),
    .replica_i      (replica_i),
    .replica_q      (replica_q),
    .bus_select     (bus_select),
    .bus_write      (bus_write),
    .bus_address    (bus_address),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_error      (bus_error),
    .bus_rdata      (bus_rdata),
    .commit         (commit),
    .commit_restart (commit_restart),
    .fetch_toggle   (fetch_toggle),
    .fetch_symbol   (fetch_symbol),
    .fetch_done     (fetch_done),
    .fetch_data     (fetch_data)
  );

  always #3.225 clk = !clk;

  // Copy strobe of the clock generator
  assign copy_instant = advance && (phase == 2'd3) && (engine_sample[6:0] == 7'd127);

  // Stand in for the delay line's symbol store
  function automatic logic [1:0] symbol_bits(input logic [16:0] symbol);
    logic [31:0] product;
    product = 32'(symbol) * 32'd2246822519;
    return product[14:13];
  endfunction

  function automatic logic [23:0] next_sample(input logic [23:0] sample);
    if (sample == 24'd12582911) begin
      return 24'd0;
    end
    return sample + 24'd1;
  endfunction

  // Stand in for the clock generator, the subtractor and the delay line
  always @(posedge clk) begin
    if (running && advance) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        // After reset the clock generator counts sample 1 after sample -1
        engine_sample <= lead_in ? 24'd1 : next_sample(engine_sample);
        lead_in <= 1'b0;
        residual_i <= residuals[period_index][11:0];
        residual_q <= residuals[period_index][23:12];
        period_index <= period_index + 1;
        for (int f = 0; f < 4; f++) begin
          if (fetch_toggle[f] != fetch_done[f]) begin
            fetch_age[f] = fetch_age[f] + 1;
          end
        end
        for (int k = 0; k < 4; k++) begin
          int f;
          f = (fetch_turn + k) % 4;
          if ((fetch_toggle[f] != fetch_done[f]) && (fetch_age[f] > fetch_wait_limit[f])) begin
            fetch_done[f] <= fetch_toggle[f];
            fetch_data[f] <= symbol_bits(fetch_symbol[f]);
            fetch_age[f] = 0;
            fetch_wait_limit[f] = fetch_slow ? 40 : $urandom_range(3, 0);
            fetch_turn = f + 1;
            break;
          end
        end
      end
    end
    if (running && pause_left > 0) begin
      advance <= 1'b0;
      pause_left = pause_left - 1;
    end else begin
      advance <= running;
      if (running && pauses && ($urandom_range(99, 0) == 0)) begin
        pause_left = $urandom_range(3, 1);
      end
    end
  end

  // Compare the replica after each clk_div4 edge
  always @(negedge clk) begin
    if (running && (period_index > 0) && (period_index < samples) && (phase == 2'd0) && advance) begin
      if ({replica_q, replica_i} !== expected[period_index]) begin
        if (errors < 20) begin
          $display("FAIL sample index %0d: replica %h expected %h", period_index, {replica_q, replica_i}, expected[period_index]);
        end
        errors = errors + 1;
      end
      checked = checked + 1;
      if ({replica_q, replica_i} != 32'd0) begin
        nonzero = nonzero + 1;
      end
    end
  end

  task automatic bus_access(input logic write, input logic [13:0] address, input logic [31:0] data,
                            output logic error, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge clk);
    bus_select <= 1'b1;
    bus_write <= write;
    bus_address <= address;
    bus_wdata <= data;
    @(posedge clk);
    bus_select <= 1'b0;
    wait_cycles = 0;
    forever begin
      @(negedge clk);
      if (bus_done) begin
        break;
      end
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > 40) begin
        $display("FAIL access to %h never answered", address);
        $fatal(1, "BENCH FAIL");
      end
    end
    error = bus_error;
    rdata = bus_rdata;
  endtask

  // Inputs of the three tables
  function automatic logic [407:0] table_inputs();
    return {dut.u_table_early.enable, dut.u_table_early.write, dut.u_table_early.address,
            dut.u_table_early.write_data, dut.u_table_early.write_mask,
            dut.u_table_prompt.enable, dut.u_table_prompt.write, dut.u_table_prompt.address,
            dut.u_table_prompt.write_data, dut.u_table_prompt.write_mask,
            dut.u_table_late.enable, dut.u_table_late.write, dut.u_table_late.address,
            dut.u_table_late.write_data, dut.u_table_late.write_mask};
  endfunction

  function automatic logic [13:0] table_half(input int k);
    return 14'h2000 + 14'(k);
  endfunction

  // Let rst_n fall in the memory cycle of a table write, half a cycle before
  // the edge at which the table takes it. The table inputs must hold until
  // that edge, the write must be whole and every other half keeps its word.
  task automatic cut_table_write();
    logic [31:0]  kept [384];
    logic [31:0]  data;
    logic [31:0]  rdata;
    logic         error;
    logic [407:0] inputs;
    int           target;
    int           wait_cycles;
    for (int k = 0; k < 384; k++) begin
      bus_access(1'b0, table_half(4 * k), 32'd0, error, kept[k]);
    end
    target = 64 * 2 + 2 * 45 + 1;
    data = kept[target] ^ 32'h5eed_0a7c;
    @(posedge clk);
    bus_select <= 1'b1;
    bus_write <= 1'b1;
    bus_address <= table_half(4 * target);
    bus_wdata <= data;
    @(posedge clk);
    bus_select <= 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!dut.u_table_prompt.write && wait_cycles < 40);
    if (!dut.u_table_prompt.write) begin
      $display("FAIL table write never reached the table");
      errors = errors + 1;
    end
    inputs = table_inputs();
    rst_n = 1'b0;
    #1;
    if (table_inputs() !== inputs) begin
      $display("FAIL table inputs changed as rst_n fell between two clock edges");
      errors = errors + 1;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (int k = 0; k < 384; k++) begin
      bus_access(1'b0, table_half(4 * k), 32'd0, error, rdata);
      if (error || (rdata !== ((k == target) ? data : kept[k]))) begin
        if (errors < 20) begin
          $display("FAIL table half %0d reads %h after the cut write, expected %h", k, rdata, (k == target) ? data : kept[k]);
        end
        errors = errors + 1;
      end
    end
    $display("finger_engine_tb: rst_n cut a table write; inputs held to the edge and 384 table halves read back");
  endtask

  task automatic run_op(input logic [79:0] op);
    logic [7:0]  kind;
    logic [13:0] address;
    logic [31:0] data;
    logic        error;
    logic [31:0] rdata;
    kind = op[55:48];
    address = op[45:32];
    data = op[31:0];
    case (kind)
      8'd1: begin
        bus_access(1'b1, address, data, error, rdata);
        if (error) begin
          $display("FAIL write %h of %h ended with ERROR", address, data);
          errors = errors + 1;
        end
      end
      8'd2: begin
        bus_access(1'b1, address, data, error, rdata);
        if (!error) begin
          $display("FAIL write %h of %h was accepted", address, data);
          errors = errors + 1;
        end
      end
      8'd3: begin
        bus_access(1'b0, address, 32'd0, error, rdata);
        if (error || (rdata !== data)) begin
          $display("FAIL read %h gave %h error %0d, expected %h", address, rdata, error, data);
          errors = errors + 1;
        end
      end
      8'd5: begin
        bus_access(1'b0, address, 32'd0, error, rdata);
        if (!error) begin
          $display("FAIL read %h was accepted", address);
          errors = errors + 1;
        end
      end
      8'd6: begin
        case (address[1:0])
          2'd0: own_code = data;
          2'd1: {dll_i, dll_p, mu} = {data[20:16], data[12:8], data[4:0]};
          default: {dll_on, pll_on, gain_on, pll_i, pll_p} = {data[26:24], data[12:8], data[4:0]};
        endcase
      end
      default: begin
        @(posedge clk);
        commit <= 1'b1;
        commit_restart <= data[3:0];
        @(posedge clk);
        commit <= 1'b0;
        commit_restart <= 4'd0;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "BENCH FAIL: no +data=FOLDER");
    end
    if ($test$plusargs("no_pauses")) begin
      pauses = 1'b0;
    end
    if ($test$plusargs("slow_fetch")) begin
      fetch_slow = 1'b1;
    end
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/ops.hex"}, ops);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/residual.hex"}, residuals);
    own_code = settings[0];
    mu = settings[1][4:0];
    dll_p = settings[2][4:0];
    dll_i = settings[3][4:0];
    pll_p = settings[4][4:0];
    pll_i = settings[5][4:0];
    gain_on = settings[6][0];
    pll_on = settings[6][1];
    dll_on = settings[6][2];
    engine_sample = settings[7][23:0];
    samples = settings[8];
    op_count = settings[9];
    void'($urandom(settings[10]));
    if (settings[11][0]) begin
      phase = 2'd3;
      lead_in = 1'b1;
    end
    for (int f = 0; f < 4; f++) begin
      fetch_age[f] = 0;
      fetch_wait_limit[f] = 2;
    end
    $display("finger_engine_tb: seed %0d, %0d samples, %0d operations, pauses %0d, from reset %0d",
             settings[10], samples, op_count, pauses, settings[11][0]);

    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Configure before the first strobe
    begin
      int k;
      k = 0;
      while ((k < op_count) && (ops[k][79:56] == BEFORE_START)) begin
        run_op(ops[k]);
        k = k + 1;
      end
      $display("finger_engine_tb: %0d operations done before the start", k);
      @(posedge clk);
      running <= 1'b1;

      // Issue the timed operations at their samples
      while (k < op_count) begin
        @(negedge clk);
        if ((engine_sample == ops[k][79:56]) && (phase == 2'd0)) begin
          logic [23:0] due;
          due = engine_sample;
          while ((k < op_count) && (ops[k][79:56] == due)) begin
            run_op(ops[k]);
            k = k + 1;
          end
          $display("finger_engine_tb: sample %0d, %0d operations done", due, k);
        end
      end
    end
    while (period_index < samples) begin
      @(negedge clk);
    end
    cut_table_write();

    $display("finger_engine_tb: %0d replicas compared, %0d nonzero, %0d errors", checked, nonzero, errors);
    if ((errors == 0) && (checked > samples - 8) && (nonzero > 0)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
