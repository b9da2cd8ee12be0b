// AHB-Lite slave of the register file

module pcc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        address_rst_n,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  output logic [2:0]  request_size,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        core_alive,
  output logic        hclk_alive
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        data_phase;
  logic [13:0] captured_address;
  logic [2:0]  captured_size;
  logic        captured_write;
  logic [1:0]  settle_count;
  logic        settled;
  logic        acknowledge_sync;
  logic        core_alive_sync;
  logic        start;
  logic        selected;

  // Take NONSEQ and SEQ transfers
  assign selected = hsel && ((htrans == 2'b10) || (htrans == 2'b11));

  // Capture the address phase
  // These flops are cleared straight from hresetn so that a transfer in the
  // first cycle after its release is held while the rest leaves reset.
  always_ff @(posedge clk or negedge address_rst_n) begin
    if (!address_rst_n) begin
      data_phase <= 1'b0;
      captured_address <= 14'd0;
      captured_size <= 3'd0;
      captured_write <= 1'b0;
    end else if (hready) begin
      data_phase <= selected;
      if (selected) begin
        captured_address <= haddr;
        captured_size <= hsize;
        captured_write <= hwrite;
      end
    end
  end

  // Synchronize the core side
  pcc_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  pcc_sync u_core_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  // Wait for the synchronizers after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      hclk_alive <= 1'b0;
    end else begin
      hclk_alive <= 1'b1;
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  assign settled = settle_count == 2'd2;

  assign start = (state == IDLE) && data_phase && settled && core_alive_sync && !acknowledge_sync;

  // Load the held bus
  // No reset: the core may still be reading these after hresetn, and they
  // only change once the acknowledge has been seen low.
  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= captured_address;
      request_size <= captured_size;
      request_write <= captured_write;
      request_wdata <= hwdata;
    end
  end

  // Run the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (data_phase && settled) begin
            if (!core_alive_sync) begin
              state <= ERROR_FIRST;
            end else if (!acknowledge_sync) begin
              request <= 1'b1;
              state <= WAIT_ACKNOWLEDGE;
            end
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            hrdata <= response_rdata;
            state <= response_error ? ERROR_FIRST : DONE;
          end else if (!core_alive_sync) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drive the response
  assign hreadyout = !data_phase || (state == DONE) || (state == ERROR_SECOND);
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);

endmodule
