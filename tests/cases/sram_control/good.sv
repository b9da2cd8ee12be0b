// Table with synchronously cleared controls

module sram_control_good (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] data,
  output logic [63:0] read_data
);

  logic        reset_sample;
  logic        enable;
  logic        write_held;
  logic [5:0]  address_held;
  logic [63:0] data_held;

  // Take the reset at a clock edge only
  always_ff @(posedge clk) begin
    reset_sample <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_sample) begin
      enable <= 1'b0;
      write_held <= 1'b0;
    end else begin
      enable <= request;
      write_held <= write;
    end
    address_held <= address;
    data_held <= data;
  end

  pcc_sram_64x64 u_table (
    .clk        (clk),
    .enable     (enable && !reset_sample),
    .write      (write_held),
    .address    (address_held),
    .write_data (data_held),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

endmodule
