// Sample port

module pcc_sample_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic [23:0] sample_index,
  output logic        sample_valid
);

  localparam logic [16:0] LAST_SYMBOL = 17'd98303;

  logic [16:0] symbol;
  logic [6:0]  position;
  logic [16:0] next_symbol;

  // step the symbol at the end of each window
  always_comb begin
    next_symbol = symbol;
    if (position == 7'd127) begin
      if (symbol == LAST_SYMBOL) begin
        next_symbol = 17'd0;
      end else begin
        next_symbol = symbol + 17'd1;
      end
    end
  end

  // capture the sample and count it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= 12'd0;
      sample_q <= 12'd0;
      symbol <= LAST_SYMBOL;
      position <= 7'd127;
      sample_valid <= 1'b0;
    end else begin
      sample_i <= fe_i;
      sample_q <= fe_q;
      symbol <= next_symbol;
      position <= position + 7'd1;
      sample_valid <= 1'b1;
    end
  end

  assign sample_index = {symbol, position};

endmodule
