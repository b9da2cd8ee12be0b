// Reset synchronizers

module pcc_reset (
  input  logic clk_core_root,
  input  logic clk_div4,
  input  logic hclk_root,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic hresetn,
  output logic core_rst_n,
  output logic div_rst_n,
  output logic div_running,
  output logic hclk_rst_n,
  output logic hclk_address_rst_n
);

  logic core_sync_n;
  logic div_sync_n;
  logic hclk_sync_n;

  // Synchronize each release
  // The divided chain only clocks once the dividers start, so it releases at
  // the second clk_div4 edge after the first strobe change.
  pcc_reset_sync u_core_sync (
    .clk       (clk_core_root),
    .rst_n_in  (rst_n),
    .rst_n_out (core_sync_n)
  );

  pcc_reset_sync u_div_sync (
    .clk       (clk_div4),
    .rst_n_in  (rst_n),
    .rst_n_out (div_sync_n)
  );

  pcc_reset_sync u_hclk_sync (
    .clk       (hclk_root),
    .rst_n_in  (hresetn),
    .rst_n_out (hclk_sync_n)
  );

  // Bypass to the pins in shift
  pcc_clock_mux u_core_bypass (
    .clk0    (core_sync_n),
    .clk1    (rst_n),
    .select  (scan_mode),
    .clk_out (core_rst_n)
  );

  pcc_clock_mux u_div_bypass (
    .clk0    (div_sync_n),
    .clk1    (rst_n),
    .select  (scan_mode),
    .clk_out (div_rst_n)
  );

  pcc_clock_mux u_hclk_bypass (
    .clk0    (hclk_sync_n),
    .clk1    (hresetn),
    .select  (scan_mode),
    .clk_out (hclk_rst_n)
  );

  // Release the divided outputs with the synchronizer alone
  // Unlike div_rst_n this does not follow the pin in shift, so the port
  // gates after the output registers see no path from a reset pin.
  assign div_running = div_sync_n;

  // Address phase straight from the pin
  // Its release is synchronous to hclk, so a transfer in the first cycle
  // after hresetn rises is still captured.
  assign hclk_address_rst_n = hresetn;

endmodule
