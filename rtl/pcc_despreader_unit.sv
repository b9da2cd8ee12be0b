// Far-carrier despreader unit

module pcc_despreader_unit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [11:0]           step_residual_i,
  input  logic [11:0]           step_residual_q,
  input  logic [6:0]            position,
  input  logic                  second,
  input  logic                  window_start,
  input  logic [31:0]           code,
  input  logic [1:0]            enable,
  input  logic [1:0]            restart,
  input  logic [1:0][6:0]       delay,
  input  logic [1:0]            taken,
  output logic [1:0]            ready,
  output logic [1:0][2:0][15:0] result_i,
  output logic [1:0][2:0][15:0] result_q
);

  logic [1:0] waiting;
  logic [1:0] active;
  logic [1:0] waiting_start;
  logic [1:0] active_start;

  // apply the window-start copy to both fingers
  always_comb begin
    waiting_start = waiting;
    active_start = active;
    for (int finger = 0; finger < 2; finger++) begin
      if (window_start) begin
        if (!enable[finger]) begin
          waiting_start[finger] = 1'b0;
          active_start[finger] = 1'b0;
        end else if (restart[finger]) begin
          waiting_start[finger] = 1'b1;
          active_start[finger] = 1'b0;
        end
      end
    end
  end

  // chip positions of the finger in this cycle
  logic [6:0] p;
  logic [4:0] chip_prompt;
  logic [4:0] chip_early;
  logic [4:0] chip_late;
  logic       run;

  assign p = position - delay[second];
  assign chip_prompt = p[6:2];
  assign chip_early = chip_prompt + 5'(p[1]);
  assign chip_late = chip_prompt - 5'(!p[1]);
  assign run = active_start[second] || (waiting_start[second] && (p == 7'd0));

  // first stage: finger state and the chip signs
  logic       step_finger;
  logic       step_run;
  logic       step_first;
  logic       step_last;
  logic [2:0] step_negate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      active <= '0;
      step_finger <= 1'b0;
      step_run <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_negate <= 3'd0;
    end else begin
      waiting <= waiting_start;
      active <= active_start;
      if (run) begin
        waiting[second] <= 1'b0;
        active[second] <= 1'b1;
      end
      step_finger <= second;
      step_run <= run;
      step_first <= p == 7'd0;
      step_last <= p == 7'd127;
      step_negate <= {code[chip_late], code[chip_prompt], code[chip_early]};
    end
  end

  // second stage: accumulate early, prompt and late
  logic [1:0][2:0][19:0] acc_i;
  logic [1:0][2:0][19:0] acc_q;
  logic [2:0][19:0]      sum_i;
  logic [2:0][19:0]      sum_q;
  logic signed [19:0]    sample_i;
  logic signed [19:0]    sample_q;

  assign sample_i = 20'(signed'(step_residual_i));
  assign sample_q = 20'(signed'(step_residual_q));

  logic [19:0] base_i [3];
  logic [19:0] base_q [3];

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      base_i[tap] = step_first ? 20'd0 : acc_i[step_finger][tap];
      base_q[tap] = step_first ? 20'd0 : acc_q[step_finger][tap];
      if (step_negate[tap]) begin
        sum_i[tap] = base_i[tap] - sample_i;
        sum_q[tap] = base_q[tap] - sample_q;
      end else begin
        sum_i[tap] = base_i[tap] + sample_i;
        sum_q[tap] = base_q[tap] + sample_q;
      end
    end
  end

  // The sum reaches +2^18 only when every sample is -2048 against a -1 chip,
  // and that one value needs the clamp. The negative side always fits.
  function automatic logic [15:0] scale(input logic [16:0] shifted);
    if (!shifted[16] && shifted[15]) begin
      return 16'h7fff;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // accumulators and result holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      ready <= '0;
      result_i <= '0;
      result_q <= '0;
    end else begin
      ready <= ready & ~taken;
      if (step_run) begin
        acc_i[step_finger] <= sum_i;
        acc_q[step_finger] <= sum_q;
        if (step_last) begin
          ready[step_finger] <= 1'b1;
          for (int tap = 0; tap < 3; tap++) begin
            result_i[step_finger][tap] <= scale(sum_i[tap][19:3]);
            result_q[step_finger][tap] <= scale(sum_q[tap][19:3]);
          end
        end
      end
    end
  end

endmodule
