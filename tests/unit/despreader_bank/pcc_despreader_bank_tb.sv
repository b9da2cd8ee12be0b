// Despreader bank testbench

`timescale 1ns/1ps

module pcc_despreader_bank_tb #(
  parameter int FINGERS = 8
);

  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_COMMITS = 64;
  localparam int MAX_RESULTS = 4096;
  localparam int LATENCY_LIMIT = 64;

  logic                 clk_core;
  logic                 clk_div2;
  logic                 clk_div4;
  logic [1:0]           phase;
  logic                 rst_n;
  logic [11:0]          residual_i;
  logic [11:0]          residual_q;
  logic [23:0]          residual_index;
  logic                 residual_valid;
  logic                 copy_instant;
  logic [31:0]          far_code;
  logic [FINGERS-1:0]   far_enable;
  logic [FINGERS*7-1:0] far_delay;
  logic [FINGERS-1:0]   far_restart;
  logic [15:0]          dsp_i;
  logic [15:0]          dsp_q;
  logic [3:0]           dsp_finger;
  logic [1:0]           dsp_tap;
  logic                 dsp_valid;

  pcc_unit_clocks u_clocks (
    .clk_core (clk_core),
    .clk_div2 (clk_div2),
    .clk_div4 (clk_div4),
    .phase    (phase)
  );

  pcc_despreader_bank #(.FINGERS(FINGERS)) dut (
    .clk                (clk_div2),
    .rst_n              (rst_n),
    .running            (rst_n),
    .residual_i         (residual_i),
    .residual_q         (residual_q),
    .residual_index     (residual_index),
    .residual_valid     (residual_valid),
    .copy_instant       (copy_instant),
    .far_code           (far_code),
    .far_enable         (far_enable),
    .far_delay          (far_delay),
    .far_restart        (far_restart),
    .dsp_i              (dsp_i),
    .dsp_q              (dsp_q),
    .dsp_finger         (dsp_finger),
    .dsp_tap            (dsp_tap),
    .dsp_valid          (dsp_valid)
  );

  logic [23:0]  residuals [MAX_SAMPLES];
  logic [167:0] commits [MAX_COMMITS];
  logic [63:0]  results [MAX_RESULTS];
  logic [31:0]  sizes [3];
  int           formed [MAX_SAMPLES];
  int           cursor [FINGERS];
  string        folder;
  int           samples;
  int           commit_count;
  int           result_count;
  int           corrupt = 0;
  int           errors = 0;
  int           checks = 0;
  int           received = 0;
  int           worst_latency = 0;
  int           div2_count = 0;
  int           next_sample = 0;
  int           next_commit = 0;
  int           copies = 0;
  bit           running = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    assert (condition) else begin
      errors++;
      $error("%s at %0t", what, $time);
    end
  endtask

  // move a finger's cursor to its next expected result
  task automatic advance(input int finger);
    while (cursor[finger] < result_count && int'(results[cursor[finger]][63:60]) != finger) begin
      cursor[finger]++;
    end
  endtask

  always @(posedge clk_div2) begin
    div2_count <= div2_count + 1;
  end

  // Drive the core side from one process
  // The edge after a phase 3 cycle is the clk_div4 edge. On it the residual
  // register takes the next sample, and commit (sample, edge) acts on the
  // given core edge counted from there. The copy instant is the core cycle
  // that ends on the clk_div4 edge taking sample 128 k - 4, and one more
  // ends on a clk_div4 edge in reset, as the first one after a start does.
  // The restart requests follow the register file: set by a commit, cleared
  // by a copy unless a commit sets them on the same edge.
  bit first_copy = 1'b0;

  always @(posedge clk_core) begin
    automatic int edge_index = (int'(phase) + 1) % 4;
    automatic logic [FINGERS-1:0] mask = '0;
    if (copy_instant) begin
      copies++;
    end
    if (running) begin
      if (edge_index == 0 && next_sample < samples) begin
        residual_i <= residuals[next_sample][23:12];
        residual_q <= residuals[next_sample][11:0];
        residual_index <= {17'(next_sample / 128), 7'(next_sample % 128)};
        residual_valid <= 1'b1;
        formed[next_sample] = div2_count;
        next_sample = next_sample + 1;
      end
      if (next_commit < commit_count && int'(commits[next_commit][163:140]) == next_sample - 1
          && int'(commits[next_commit][167:164]) == edge_index) begin
        far_code <= commits[next_commit][139:108];
        far_enable <= commits[next_commit][96 +: FINGERS];
        far_delay <= commits[next_commit][FINGERS*7-1:0];
        mask = commits[next_commit][84 +: FINGERS];
        next_commit = next_commit + 1;
      end
      far_restart <= mask | (copy_instant ? '0 : far_restart);
      copy_instant <= edge_index == 3 && next_sample % 128 == 124;
    end else begin
      copy_instant <= edge_index == 3 && first_copy;
      if (edge_index == 3) begin
        first_copy = 1'b0;
      end
    end
  end

  // compare each result with the next one expected for its finger
  logic [15:0] last_i;
  logic [15:0] last_q;
  logic [3:0]  last_finger;
  logic [1:0]  last_tap;

  always @(posedge clk_div2) begin
    #1;
    if (!rst_n) begin
      check(dsp_valid == 1'b0, "dsp_valid in reset");
    end else if (dsp_valid) begin
      int finger;
      int index;
      logic [63:0] expected;
      int latency;
      finger = int'(dsp_finger);
      check(finger < FINGERS, "dsp_finger out of range");
      if (finger < FINGERS) begin
        check(cursor[finger] < result_count, $sformatf("unexpected result of finger %0d", finger));
      end
      if (finger < FINGERS && cursor[finger] < result_count) begin
        index = cursor[finger];
        cursor[finger]++;
        advance(finger);
        expected = results[index];
        if (corrupt != 0 && index == 100) begin
          expected[39:24] = ~expected[39:24];
        end
        check(dsp_tap == expected[57:56] && dsp_i == expected[55:40] && dsp_q == expected[39:24],
              $sformatf("finger %0d tap %0d gives %h %h, expected tap %0d %h %h (window end %0d)",
                        finger, dsp_tap, dsp_i, dsp_q, expected[57:56], expected[55:40],
                        expected[39:24], expected[23:0]));
        latency = div2_count - formed[int'(expected[23:0])];
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        check(latency <= LATENCY_LIMIT, $sformatf("result %0d leaves %0d cycles after its window", index, latency));
      end
      received++;
    end else begin
      check(dsp_i == last_i && dsp_q == last_q && dsp_finger == last_finger && dsp_tap == last_tap,
            "outputs move while dsp_valid is low");
    end
    last_i = dsp_i;
    last_q = dsp_q;
    last_finger = dsp_finger;
    last_tap = dsp_tap;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors");
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    $readmemh({folder, "/sizes.hex"}, sizes);
    samples = int'(sizes[0]);
    commit_count = int'(sizes[1]);
    result_count = int'(sizes[2]);
    $readmemh({folder, "/residuals.hex"}, residuals);
    $readmemh({folder, "/commits.hex"}, commits);
    $readmemh({folder, "/results.hex"}, results);
    for (int finger = 0; finger < FINGERS; finger++) begin
      cursor[finger] = 0;
      advance(finger);
    end
    $display("despreader bank: %0d fingers, %0d samples, %0d commits, %0d results expected",
             FINGERS, samples, commit_count, result_count);
    $display("despreader bank: far settings copied at the copy instant before each window start");

    rst_n = 1'b0;
    residual_i = 12'd0;
    residual_q = 12'd0;
    residual_index = {17'd98303, 7'd127};
    residual_valid = 1'b0;
    far_code = 32'd0;
    far_enable = '0;
    far_delay = '0;
    far_restart = '0;
    copy_instant = 1'b0;
    @(posedge clk_div4);
    #1;
    first_copy = 1'b1;
    repeat (2) @(posedge clk_div4);
    #1;
    rst_n = 1'b1;
    @(posedge clk_div4);
    #1;
    running = 1;
    while (next_sample < samples) begin
      @(posedge clk_div4);
      if (next_sample % 1024 == 0) begin
        $display("despreader bank: sample %0d, %0d results", next_sample, received);
      end
    end
    repeat (160) @(posedge clk_div2);
    #2;
    check(received == result_count, $sformatf("%0d results received, %0d expected", received, result_count));
    check(next_commit == commit_count, "not every commit applied");
    check(copies == samples / 128 + 1, $sformatf("%0d copy instants, expected %0d", copies, samples / 128 + 1));
    $display("despreader bank: worst latency %0d clk_div2 cycles from the residual register", worst_latency);
    $display("despreader bank: %0d checks, %0d errors", checks, errors);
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
