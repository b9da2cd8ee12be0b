// Residual subtractor

module pcc_subtractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [23:0] sample_index,
  input  logic        sample_valid,
  input  logic [17:0] sum_i,
  input  logic [17:0] sum_q,
  output logic [11:0] residual_i,
  output logic [11:0] residual_q,
  output logic [23:0] residual_index,
  output logic        residual_valid,
  output logic [11:0] res_i,
  output logic [11:0] res_q,
  output logic        res_valid,
  output logic        res_full
);

  logic               res_valid_q;
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;

  function automatic logic [11:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'h7ff;
    end else if (value < -19'sd2048) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  // subtract the replica
  assign difference_i = 19'(signed'(sample_i)) - 19'(signed'(sum_i));
  assign difference_q = 19'(signed'(sample_q)) - 19'(signed'(sum_q));

  // residual register, read by the engines and the despreader bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_i <= 12'd0;
      residual_q <= 12'd0;
      residual_index <= {17'd98303, 7'd127};
      residual_valid <= 1'b0;
    end else begin
      residual_i <= saturate(difference_i);
      residual_q <= saturate(difference_q);
      residual_index <= sample_index;
      residual_valid <= sample_valid;
    end
  end

  // east output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= 12'd0;
      res_q <= 12'd0;
      res_valid_q <= 1'b0;
    end else begin
      res_i <= residual_i;
      res_q <= residual_q;
      res_valid_q <= residual_valid;
    end
  end

  // Hold the valid low in reset
  // The divided clock stops during reset, so the released state of the
  // reset synchronizer is also applied after the register and the port reads
  // low from any start state.
  assign res_valid = res_valid_q && running;

  // Flag a sample that leaves at a code limit
  // Added in release 1.2 by ECO 1: the comparison reads the east output
  // registers, so it sees exactly the samples that leave with res_valid.
  function automatic logic at_limit(input logic [11:0] value);
    return (value == 12'h7ff) || (value == 12'h800);
  endfunction

  assign res_full = res_valid && (at_limit(res_i) || at_limit(res_q));

endmodule
