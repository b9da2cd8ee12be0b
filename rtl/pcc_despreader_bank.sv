// Far-carrier despreader bank

module pcc_despreader_bank #(
  parameter int FINGERS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 running,
  input  logic [11:0]          residual_i,
  input  logic [11:0]          residual_q,
  input  logic [23:0]          residual_index,
  input  logic                 residual_valid,
  input  logic                 copy_instant,
  input  logic [31:0]          far_code,
  input  logic [FINGERS-1:0]   far_enable,
  input  logic [FINGERS*7-1:0] far_delay,
  input  logic [FINGERS-1:0]   far_restart,
  output logic [15:0]          dsp_i,
  output logic [15:0]          dsp_q,
  output logic [3:0]           dsp_finger,
  output logic [1:0]           dsp_tap,
  output logic                 dsp_valid
);

  localparam int UNITS = FINGERS / 2;

  // capture the residual
  logic [11:0]          sample_i;
  logic [11:0]          sample_q;
  logic [6:0]           position;
  logic                 sample_valid;
  logic                 second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 12'd0;
      sample_q <= 12'd0;
      position <= 7'd0;
      sample_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      sample_i <= residual_i;
      sample_q <= residual_q;
      position <= residual_index[6:0];
      sample_valid <= residual_valid;
      second <= residual_index[0] == position[0];
    end
  end

  // Hold the far settings of the engines' copy
  // No reset, so that the copy instant on the first clk_div2 edge after a
  // start, while this domain is still in reset, gives window 0 its settings.
  // Every copy instant ends on a clk_div2 edge.
  logic [31:0]          code_hold;
  logic [FINGERS-1:0]   enable_hold;
  logic [FINGERS*7-1:0] delay_hold;
  logic [FINGERS-1:0]   restart_hold;

  always_ff @(posedge clk) begin
    if (copy_instant) begin
      code_hold <= far_code;
      enable_hold <= far_enable;
      delay_hold <= far_delay;
      restart_hold <= far_restart;
    end
  end

  // A residual stays for two cycles. The first cycle serves the even finger
  // of each unit and the second the odd one, told apart by the index parity.
  logic window_start;

  assign window_start = sample_valid && !second && (position == 7'd0);

  // window copy of the settings, taken at each window start
  logic [31:0]          code_copy;
  logic [FINGERS-1:0]   enable_copy;
  logic [FINGERS*7-1:0] delay_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_copy <= 32'd0;
      enable_copy <= '0;
      delay_copy <= '0;
    end else if (window_start) begin
      code_copy <= code_hold;
      enable_copy <= enable_hold;
      delay_copy <= delay_hold;
    end
  end

  // settings in force for the sample in hand
  logic [31:0]          code;
  logic [FINGERS-1:0]   enable;
  logic [FINGERS*7-1:0] delay;
  logic [FINGERS-1:0]   restart;

  assign code = window_start ? code_hold : code_copy;
  assign enable = window_start ? enable_hold : enable_copy;
  assign delay = window_start ? delay_hold : delay_copy;

  // restart a finger that is newly enabled, restarted or moved
  always_comb begin
    for (int finger = 0; finger < FINGERS; finger++) begin
      restart[finger] = !enable_copy[finger]
                        || restart_hold[finger]
                        || (delay_hold[finger*7 +: 7] != delay_copy[finger*7 +: 7]);
    end
  end

  // The units accumulate one cycle after they look at a sample, so the
  // second stage takes the residual from a delayed copy.
  logic [11:0] step_sample_i;
  logic [11:0] step_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_sample_i <= 12'd0;
      step_sample_q <= 12'd0;
    end else begin
      step_sample_i <= sample_i;
      step_sample_q <= sample_q;
    end
  end

  // units, two fingers each
  logic [FINGERS-1:0]            ready;
  logic [FINGERS-1:0]            taken;
  logic [FINGERS-1:0][2:0][15:0] result_i;
  logic [FINGERS-1:0][2:0][15:0] result_q;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    pcc_despreader_unit u_unit (
      .clk          (clk),
      .rst_n        (rst_n),
      .step_residual_i (step_sample_i),
      .step_residual_q (step_sample_q),
      .position     (position),
      .second       (second),
      .window_start (window_start),
      .code         (code),
      .enable       (enable[2*unit +: 2]),
      .restart      (restart[2*unit +: 2]),
      .delay        (delay[14*unit +: 14]),
      .taken        (taken[2*unit +: 2]),
      .ready        (ready[2*unit +: 2]),
      .result_i     (result_i[2*unit +: 2]),
      .result_q     (result_q[2*unit +: 2])
    );
  end

  // pick a finger and step through its three taps
  logic [1:0] tap;
  logic [3:0] current;
  logic [3:0] first_ready;
  logic       pick;
  logic       send;
  logic [3:0] send_finger;

  always_comb begin
    first_ready = 4'd0;
    for (int finger = FINGERS - 1; finger >= 0; finger--) begin
      if (ready[finger]) begin
        first_ready = 4'(finger);
      end
    end
  end

  assign pick = (tap == 2'd0) && (ready != '0);
  assign send = pick || (tap != 2'd0);
  assign send_finger = pick ? first_ready : current;

  always_comb begin
    for (int finger = 0; finger < FINGERS; finger++) begin
      taken[finger] = (tap == 2'd2) && (int'(current) == finger);
    end
  end

  // Register the choice ahead of the result multiplexer so that its wide
  // select comes from flops. The held results stay until the next window.
  logic       select_valid;
  logic [3:0] select_finger;
  logic [1:0] select_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 2'd0;
      current <= 4'd0;
      select_valid <= 1'b0;
      select_finger <= 4'd0;
      select_tap <= 2'd0;
    end else begin
      select_valid <= send;
      if (send) begin
        select_finger <= send_finger;
        select_tap <= tap;
        current <= send_finger;
        if (tap == 2'd2) begin
          tap <= 2'd0;
        end else begin
          tap <= tap + 2'd1;
        end
      end
    end
  end

  // output registers
  logic dsp_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_i <= 16'd0;
      dsp_q <= 16'd0;
      dsp_finger <= 4'd0;
      dsp_tap <= 2'd0;
      dsp_valid_q <= 1'b0;
    end else begin
      dsp_valid_q <= select_valid;
      if (select_valid) begin
        dsp_i <= result_i[select_finger][select_tap];
        dsp_q <= result_q[select_finger][select_tap];
        dsp_finger <= select_finger;
        dsp_tap <= select_tap;
      end
    end
  end

  // Hold the valid low in reset
  // The divided clock stops during reset, so the released state of the
  // reset synchronizer is also applied after the register and the port reads
  // low from any start state.
  assign dsp_valid = dsp_valid_q && running;

endmodule
