// Despreader bank against a mutated copy

module bank_compare_tb;

  parameter int FINGERS = 4;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [11:0]          residual_i;
  logic [11:0]          residual_q;
  logic [23:0]          residual_index;
  logic                 residual_valid;
  logic                 copy_instant;
  logic [31:0]          far_code;
  logic [FINGERS-1:0]   far_enable;
  logic [FINGERS-1:0]   far_restart;
  logic [FINGERS*7-1:0] far_delay;
  logic [15:0]          dsp_i [2];
  logic [15:0]          dsp_q [2];
  logic [3:0]           dsp_finger [2];
  logic [1:0]           dsp_tap [2];
  logic                 dsp_valid [2];
  int                   seed;
  int                   windows;
  longint               results;
  longint               differences;

  pcc_despreader_bank #(.FINGERS(FINGERS)) reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .running        (1'b1),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .residual_index (residual_index),
    .residual_valid (residual_valid),
    .copy_instant   (copy_instant),
    .far_code       (far_code),
    .far_enable     (far_enable),
    .far_delay      (far_delay),
    .far_restart    (far_restart),
    .dsp_i          (dsp_i[0]),
    .dsp_q          (dsp_q[0]),
    .dsp_finger     (dsp_finger[0]),
    .dsp_tap        (dsp_tap[0]),
    .dsp_valid      (dsp_valid[0])
  );

  pcc_despreader_bank_mutant #(.FINGERS(FINGERS)) mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .running        (1'b1),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .residual_index (residual_index),
    .residual_valid (residual_valid),
    .copy_instant   (copy_instant),
    .far_code       (far_code),
    .far_enable     (far_enable),
    .far_delay      (far_delay),
    .far_restart    (far_restart),
    .dsp_i          (dsp_i[1]),
    .dsp_q          (dsp_q[1]),
    .dsp_finger     (dsp_finger[1]),
    .dsp_tap        (dsp_tap[1]),
    .dsp_valid      (dsp_valid[1])
  );

  always #5 clk = ~clk;

  // Compare every cycle's results
  always @(posedge clk) begin
    if (dsp_valid[0] === 1'b1) results++;
    if (dsp_valid[0] !== dsp_valid[1]
        || (dsp_valid[0] && {dsp_i[0], dsp_q[0], dsp_finger[0], dsp_tap[0]} !== {dsp_i[1], dsp_q[1], dsp_finger[1], dsp_tap[1]})) begin
      differences++;
      if (differences <= 5) begin
        $display("difference at %0t: valid %b finger %0d tap %0d against valid %b finger %0d tap %0d", $time,
                 dsp_valid[0], dsp_finger[0], dsp_tap[0], dsp_valid[1], dsp_finger[1], dsp_tap[1]);
      end
    end
  end

  // Drive two cycles a residual, with new far settings at some copy instants
  // Delays are drawn both over the whole range and near 0, so that two
  // fingers often share a window end.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("windows=%d", windows)) windows = 200;
    void'($urandom(seed));
    results = 0;
    differences = 0;
    residual_i = '0;
    residual_q = '0;
    residual_index = '0;
    residual_valid = 1'b0;
    copy_instant = 1'b0;
    far_code = $urandom;
    far_enable = '0;
    far_restart = '0;
    far_delay = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int n = 0; n < 128 * windows; n++) begin
      for (int half = 0; half < 2; half++) begin
        @(negedge clk);
        residual_index = 24'(n);
        residual_valid = 1'b1;
        residual_i = 12'($urandom);
        residual_q = 12'($urandom);
        copy_instant = (half == 1) && (n % 128 == 127);
        if (copy_instant && ($urandom % 3 == 0)) begin
          for (int finger = 0; finger < FINGERS; finger++) begin
            if ($urandom % 4 == 0) far_enable[finger] = 1'($urandom);
            if ($urandom % 4 == 0) far_delay[finger*7 +: 7] = ($urandom % 2) ? 7'($urandom) : 7'($urandom % 4);
            far_restart[finger] = ($urandom % 8 == 0);
          end
        end
      end
    end
    repeat (600) @(posedge clk);
    $display("bank compare: FINGERS %0d, seed %0d, %0d windows, %0d results, %0d differences",
             FINGERS, seed, windows, results, differences);
    $finish;
  end

endmodule
