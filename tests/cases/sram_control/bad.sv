// Table with an asynchronously cleared enable

module sram_control_bad (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] data,
  output logic [63:0] read_data
);

  logic        enable;
  logic        write_held;
  logic [5:0]  address_held;
  logic [63:0] data_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request;
    end
  end

  always_ff @(posedge clk) begin
    write_held <= write;
    address_held <= address;
    data_held <= data;
  end

  pcc_sram_64x64 u_table (
    .clk        (clk),
    .enable     (enable),
    .write      (write_held),
    .address    (address_held),
    .write_data (data_held),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

endmodule
