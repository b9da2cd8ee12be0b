// Delay line testbench

`timescale 1ns/1ps

module pcc_delay_line_tb #(
  parameter int FINGERS = 8
);

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_REQUESTS = 2048;
  localparam int START_LIMIT = 32;
  localparam int BANKS_SEEN = 6;

  logic                     clk_core;
  logic                     clk_div2;
  logic                     clk_div4;
  logic [1:0]               phase;
  logic                     rst_n;
  logic                     mod_i;
  logic                     mod_q;
  logic                     mod_valid;
  logic [23:0]              sample_index;
  logic [FINGERS-1:0]       fetch_toggle;
  logic [FINGERS-1:0][16:0] fetch_symbol;
  logic [FINGERS-1:0]       fetch_done;
  logic [FINGERS-1:0][1:0]  fetch_data;

  pcc_unit_clocks u_clocks (
    .clk_core (clk_core),
    .clk_div2 (clk_div2),
    .clk_div4 (clk_div4),
    .phase    (phase)
  );

  pcc_delay_line #(.FINGERS(FINGERS)) dut (
    .clk          (clk_div4),
    .rst_n        (rst_n),
    .mod_i        (mod_i),
    .mod_q        (mod_q),
    .mod_valid    (mod_valid),
    .sample_index (sample_index),
    .fetch_toggle (fetch_toggle),
    .fetch_symbol (fetch_symbol),
    .fetch_done   (fetch_done),
    .fetch_data   (fetch_data)
  );

  logic [27:0] stimulus [MAX_CYCLES];
  logic [31:0] requests [MAX_REQUESTS];
  logic [31:0] sizes [3];
  string       folder;
  int          cycles;
  int          request_count;
  int          phase_cycles;
  int          corrupt = 0;
  int          errors = 0;
  int          checks = 0;
  int          served = 0;
  int          worst_start = 0;
  int          cycle = 0;
  int          div4_count = 0;
  bit          running = 0;

  int          cursor [FINGERS];
  bit          open [FINGERS];
  int          open_index [FINGERS];
  int          gap [FINGERS];
  int          finished [FINGERS];
  int          storm_start;
  int          storm_phase = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    assert (condition) else begin
      errors++;
      $error("%s at %0t", what, $time);
    end
  endtask

  function automatic int request_phase(input int index);
    return int'(requests[index][31:28]);
  endfunction

  // move a finger's cursor to its next request
  task automatic advance(input int finger);
    while (cursor[finger] < request_count && int'(requests[cursor[finger]][27:24]) != finger) begin
      cursor[finger]++;
    end
  endtask

  // modulator and sample port: sample c is captured at divided edge c
  always @(posedge clk_div4) begin
    div4_count <= div4_count + 1;
    if (running && cycle < cycles) begin
      sample_index <= stimulus[cycle][23:0];
      if (cycle + 1 < cycles) begin
        {mod_valid, mod_q, mod_i} <= stimulus[cycle + 1][26:24];
      end else begin
        mod_valid <= 1'b0;
      end
      cycle = cycle + 1;
    end
  end

  // one memory access per divided cycle at most
  int accesses = 0;

  always @(posedge clk_div4) begin
    if (rst_n) begin
      check($onehot0(dut.bank_enable), "more than one memory enabled in a cycle");
      if (dut.bank_enable != '0) begin
        accesses++;
      end
    end
  end

  // fingers of the engines: post a request, wait for done, check the symbol
  always @(posedge clk_core) begin
    int current;
    current = (cycle - 1) / phase_cycles;
    if (running && current > storm_phase && current < 4) begin
      for (int finger = 0; finger < FINGERS; finger++) begin
        check(!open[finger] && (cursor[finger] >= request_count || request_phase(cursor[finger]) >= current),
              $sformatf("finger %0d has not finished phase %0d", finger, storm_phase));
        finished[finger] = 0;
        gap[finger] = 0;
      end
      storm_phase = current;
      storm_start = div4_count;
      $display("delay line: phase %0d, every finger starts", current);
    end
    for (int finger = 0; finger < FINGERS; finger++) begin
      if (open[finger] && fetch_done[finger] == fetch_toggle[finger]) begin
        logic [1:0] expected;
        expected = requests[open_index[finger]][21:20];
        if (corrupt != 0 && open_index[finger] == 40) begin
          expected = ~expected;
        end
        check(fetch_data[finger] == expected,
              $sformatf("finger %0d symbol %0d gives %b, expected %b", finger,
                        requests[open_index[finger]][16:0], fetch_data[finger], expected));
        open[finger] = 0;
        served++;
        finished[finger]++;
        if (finished[finger] == 2) begin
          check(div4_count - storm_start <= START_LIMIT,
                $sformatf("finger %0d took %0d samples for two fetches", finger, div4_count - storm_start));
          if (div4_count - storm_start > worst_start) begin
            worst_start = div4_count - storm_start;
          end
        end
        gap[finger] = finished[finger] < 2 ? 0 : int'($urandom_range(0, 24));
      end else if (!open[finger] && gap[finger] > 0) begin
        gap[finger]--;
      end else if (!open[finger] && cursor[finger] < request_count
                   && request_phase(cursor[finger]) <= storm_phase) begin
        fetch_symbol[finger] <= requests[cursor[finger]][16:0];
        fetch_toggle[finger] <= ~fetch_toggle[finger];
        open[finger] = 1;
        open_index[finger] = cursor[finger];
        cursor[finger]++;
        advance(finger);
      end
    end
  end

  // Let rst_n fall between two edges while the packer's write waits at the
  // memory inputs. Each input must hold until the next edge, where the
  // write is made and the enables clear.
  task automatic cut_write();
    logic [BANKS_SEEN-1:0] enable_before;
    logic [73:0]           inputs_before;
    @(posedge clk_div4);
    sample_index <= {17'd1887, 7'd0};
    {mod_valid, mod_q, mod_i} <= 3'b110;
    repeat (2) @(posedge clk_div4);
    mod_valid <= 1'b0;
    #10;
    enable_before = dut.bank_enable;
    inputs_before = {dut.bank_write, dut.bank_address, dut.word};
    check(enable_before != '0 && dut.bank_write, "no memory write waiting for the reset cut");
    rst_n = 1'b0;
    #1;
    check(dut.bank_enable === enable_before && {dut.bank_write, dut.bank_address, dut.word} === inputs_before,
          "memory inputs changed as rst_n fell between two clk_div4 edges");
    @(posedge clk_div4);
    #1;
    check(dut.bank_enable === '0 && dut.bank_write === 1'b0, "memory enables not cleared at the edge in reset");
    $display("delay line: rst_n cut a write to bank %0d row %0d; the memory inputs held to the next edge",
             $clog2(enable_before), inputs_before[72:64]);
    repeat (2) @(posedge clk_div4);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors");
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/sizes.hex"}, sizes);
    cycles = int'(sizes[0]);
    request_count = int'(sizes[1]);
    phase_cycles = int'(sizes[2]);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/requests.hex"}, requests);
    for (int finger = 0; finger < FINGERS; finger++) begin
      cursor[finger] = 0;
      open[finger] = 0;
      gap[finger] = 0;
      finished[finger] = 0;
      advance(finger);
    end
    $display("delay line: %0d fingers, %0d cycles, %0d requests", FINGERS, cycles, request_count);

    rst_n = 1'b0;
    sample_index = {17'd98303, 7'd127};
    {mod_valid, mod_q, mod_i} = stimulus[0][26:24];
    fetch_toggle = '0;
    fetch_symbol = '0;
    repeat (3) @(posedge clk_div4);
    #1;
    check(fetch_done == '0 && fetch_data == '0, "fetch outputs in reset");
    rst_n = 1'b1;
    running = 1;
    while (cycle < cycles) begin
      @(posedge clk_div4);
    end
    repeat (40) @(posedge clk_div4);
    #1;
    check(served == request_count, $sformatf("%0d requests served, %0d expected", served, request_count));
    check(accesses > served, "memory accesses fewer than requests and writes");
    cut_write();
    $display("delay line: %0d memory accesses", accesses);
    $display("delay line: worst start %0d samples for two fetches of every finger", worst_start);
    $display("delay line: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
