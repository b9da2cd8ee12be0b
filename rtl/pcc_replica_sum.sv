// Replica summer

module pcc_replica_sum #(
  parameter int ENGINES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                phase,
  input  logic                      advance,
  input  logic [ENGINES-1:0][15:0]  replica_i,
  input  logic [ENGINES-1:0][15:0]  replica_q,
  output logic [17:0]               sum_i,
  output logic [17:0]               sum_q
);

  logic        load;
  logic [17:0] total_i;
  logic [17:0] total_q;

  // Add the engines
  always_comb begin
    total_i = 18'd0;
    total_q = 18'd0;
    for (int e = 0; e < ENGINES; e++) begin
      total_i = total_i + 18'(signed'(replica_i[e]));
      total_q = total_q + 18'(signed'(replica_q[e]));
    end
  end

  // Register the sum at the end of phase 0
  assign load = advance && (phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 18'd0;
      sum_q <= 18'd0;
    end else if (load) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

endmodule
