// Register file

module pcc_regfile #(
  parameter int FINGERS = 8
) (
  input  logic                       hclk,
  input  logic                       hclk_rst_n,
  input  logic                       hclk_address_rst_n,
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hsel,
  input  logic [13:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,
  input  logic                       running,
  input  logic                       resync_event,
  input  logic                       clip_event,
  output logic [FINGERS/4-1:0]       bus_select,
  output logic                       bus_write,
  output logic [13:0]                bus_address,
  output logic [31:0]                bus_wdata,
  input  logic [FINGERS/4-1:0]       bus_done,
  input  logic [FINGERS/4-1:0]       bus_error,
  input  logic [FINGERS/4-1:0][31:0] bus_rdata,
  input  logic                       copy_instant,
  output logic                       commit,
  output logic [FINGERS-1:0]         commit_restart,
  output logic [31:0]                own_code,
  output logic [4:0]                 mu,
  output logic [4:0]                 dll_p,
  output logic [4:0]                 dll_i,
  output logic [4:0]                 pll_p,
  output logic [4:0]                 pll_i,
  output logic                       gain_on,
  output logic                       pll_on,
  output logic                       dll_on,
  output logic [31:0]                far_code,
  output logic [FINGERS-1:0]         far_enable,
  output logic [FINGERS*7-1:0]       far_delay,
  output logic [FINGERS-1:0]         far_restart
);

  logic        request;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        hclk_alive;
  logic        core_alive;

  // AHB side
  pcc_ahb_slave u_ahb_slave (
    .clk             (hclk),
    .rst_n           (hclk_rst_n),
    .address_rst_n   (hclk_address_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_size    (request_size),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_alive      (core_alive),
    .hclk_alive      (hclk_alive)
  );

  // Core side
  pcc_regfile_core #(
    .FINGERS (FINGERS)
  ) u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .request_size       (request_size),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .hclk_alive         (hclk_alive),
    .core_alive         (core_alive),
    .running            (running),
    .resync_event       (resync_event),
    .clip_event         (clip_event),
    .bus_select         (bus_select),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata),
    .copy_instant       (copy_instant),
    .commit             (commit),
    .commit_restart     (commit_restart),
    .own_code           (own_code),
    .mu                 (mu),
    .dll_p              (dll_p),
    .dll_i              (dll_i),
    .pll_p              (pll_p),
    .pll_i              (pll_i),
    .gain_on            (gain_on),
    .pll_on             (pll_on),
    .dll_on             (dll_on),
    .far_code           (far_code),
    .far_enable         (far_enable),
    .far_delay          (far_delay),
    .far_restart        (far_restart)
  );

endmodule
