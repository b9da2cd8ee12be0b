// Vizela-PCC top level

module pcc #(
  parameter int FINGERS = 8
) (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  input  logic        fe_strobe,
  input  logic        mod_i,
  input  logic        mod_q,
  input  logic        mod_valid,
  output logic        phase_west,
  output logic        phase_east,
  output logic [11:0] res_i,
  output logic [11:0] res_q,
  output logic        res_valid,
  output logic [15:0] dsp_i,
  output logic [15:0] dsp_q,
  output logic [3:0]  dsp_finger,
  output logic [1:0]  dsp_tap,
  output logic        dsp_valid,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp
);

  localparam int ENGINES = FINGERS / 4;

  // Clocks and resets
  logic clk_core_root;
  logic hclk_root;
  logic clk_div2;
  logic clk_div4;
  logic core_rst_n;
  logic div_rst_n;
  logic div_running;
  logic hclk_rst_n;
  logic hclk_address_rst_n;

  // Phase and sample timing
  logic [1:0]  phase;
  logic        advance;
  logic        running;
  logic        resync_event;
  logic        clip_event;
  logic [23:0] engine_sample;
  logic        copy_instant;

  // Sample path
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [23:0] sample_index;
  logic        sample_valid;
  logic [17:0] sum_i;
  logic [17:0] sum_q;
  logic [11:0] residual_i;
  logic [11:0] residual_q;
  logic [23:0] residual_index;
  logic        residual_valid;

  // Engines
  logic [ENGINES-1:0][15:0]  replica_i;
  logic [ENGINES-1:0][15:0]  replica_q;
  logic [FINGERS-1:0]        fetch_toggle;
  logic [FINGERS-1:0][16:0]  fetch_symbol;
  logic [FINGERS-1:0]        fetch_done;
  logic [FINGERS-1:0][1:0]   fetch_data;

  // Register access and settings
  logic [ENGINES-1:0]        bus_select;
  logic                      bus_write;
  logic [13:0]               bus_address;
  logic [31:0]               bus_wdata;
  logic [ENGINES-1:0]        bus_done;
  logic [ENGINES-1:0]        bus_error;
  logic [ENGINES-1:0][31:0]  bus_rdata;
  logic                      commit;
  logic [FINGERS-1:0]        commit_restart;
  logic [31:0]               own_code;
  logic [4:0]                mu;
  logic [4:0]                dll_p;
  logic [4:0]                dll_i;
  logic [4:0]                pll_p;
  logic [4:0]                pll_i;
  logic                      gain_on;
  logic                      pll_on;
  logic                      dll_on;
  logic [31:0]               far_code;
  logic [FINGERS-1:0]        far_enable;
  logic [FINGERS*7-1:0]      far_delay;
  logic [FINGERS-1:0]        far_restart;

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  pcc_clkgen u_clkgen (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (core_rst_n),
    .fe_strobe     (fe_strobe),
    .sample_index  (sample_index),
    .clk_core_root (clk_core_root),
    .hclk_root     (hclk_root),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .phase         (phase),
    .advance       (advance),
    .running       (running),
    .resync_event  (resync_event),
    .engine_sample (engine_sample),
    .copy_instant  (copy_instant),
    .phase_west    (phase_west),
    .phase_east    (phase_east)
  );

  pcc_reset u_reset (
    .clk_core_root      (clk_core_root),
    .clk_div4           (clk_div4),
    .hclk_root          (hclk_root),
    .scan_mode          (scan_mode),
    .rst_n              (rst_n),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .div_rst_n          (div_rst_n),
    .div_running        (div_running),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_address_rst_n (hclk_address_rst_n)
  );

  pcc_regfile #(
    .FINGERS (FINGERS)
  ) u_regfile (
    .hclk               (hclk_root),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_address_rst_n (hclk_address_rst_n),
    .clk                (clk_core_root),
    .rst_n              (core_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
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

  pcc_sample_port u_sample_port (
    .clk          (clk_div4),
    .rst_n        (div_rst_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_index (sample_index),
    .sample_valid (sample_valid)
  );

  pcc_delay_line #(
    .FINGERS (FINGERS)
  ) u_delay_line (
    .clk          (clk_div4),
    .rst_n        (div_rst_n),
    .mod_i        (mod_i),
    .mod_q        (mod_q),
    .mod_valid    (mod_valid),
    .sample_index (sample_index),
    .fetch_toggle (fetch_toggle),
    .fetch_symbol (fetch_symbol),
    .fetch_done   (fetch_done),
    .fetch_data   (fetch_data)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    pcc_finger_engine #(
      .ENGINE (e)
    ) u_engine (
      .clk            (clk_core_root),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .phase          (phase),
      .advance        (advance),
      .engine_sample  (engine_sample),
      .copy_instant   (copy_instant),
      .residual_i     (residual_i),
      .residual_q     (residual_q),
      .own_code       (own_code),
      .mu             (mu),
      .dll_p          (dll_p),
      .dll_i          (dll_i),
      .pll_p          (pll_p),
      .pll_i          (pll_i),
      .gain_on        (gain_on),
      .pll_on         (pll_on),
      .dll_on         (dll_on),
      .replica_i      (replica_i[e]),
      .replica_q      (replica_q[e]),
      .bus_select     (bus_select[e]),
      .bus_write      (bus_write),
      .bus_address    (bus_address),
      .bus_wdata      (bus_wdata),
      .bus_done       (bus_done[e]),
      .bus_error      (bus_error[e]),
      .bus_rdata      (bus_rdata[e]),
      .commit         (commit),
      .commit_restart (commit_restart[4*e +: 4]),
      .fetch_toggle   (fetch_toggle[4*e +: 4]),
      .fetch_symbol   (fetch_symbol[4*e +: 4]),
      .fetch_done     (fetch_done[4*e +: 4]),
      .fetch_data     (fetch_data[4*e +: 4])
    );
  end

  pcc_replica_sum #(
    .ENGINES (ENGINES)
  ) u_replica_sum (
    .clk       (clk_core_root),
    .rst_n     (core_rst_n),
    .phase     (phase),
    .advance   (advance),
    .replica_i (replica_i),
    .replica_q (replica_q),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  pcc_subtractor u_subtractor (
    .clk            (clk_div4),
    .rst_n          (div_rst_n),
    .running        (div_running),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_index   (sample_index),
    .sample_valid   (sample_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .residual_i     (residual_i),
    .residual_q     (residual_q),
    .residual_index (residual_index),
    .residual_valid (residual_valid),
    .res_i          (res_i),
    .res_q          (res_q),
    .res_valid      (res_valid),
    .res_full       (clip_event)
  );

  pcc_despreader_bank #(
    .FINGERS (FINGERS)
  ) u_despreader (
    .clk                (clk_div2),
    .rst_n              (div_rst_n),
    .running            (div_running),
    .residual_i         (residual_i),
    .residual_q         (residual_q),
    .residual_index     (residual_index),
    .residual_valid     (residual_valid),
    .copy_instant       (copy_instant),
    .far_code           (far_code),
    .far_enable         (far_enable),
    .far_delay          (far_delay),
    .far_restart        (far_restart),
    .dsp_i              (dsp_i),
    .dsp_q              (dsp_q),
    .dsp_finger         (dsp_finger),
    .dsp_tap            (dsp_tap),
    .dsp_valid          (dsp_valid)
  );

endmodule
