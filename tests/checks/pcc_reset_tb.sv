// Reset and unknown-output bench

`timescale 1ns/1ps

module pcc_reset_tb;

  localparam real CORE_PERIOD = 6.45;
  localparam real HCLK_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam int RESET_CYCLES = 40;
  localparam int HRESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 24;
  localparam int STROBE_CYCLES = 400;
  localparam int CHECK_FROM = 4;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [15:0] scan_in = '0;
  logic [11:0] fe_i = '0;
  logic [11:0] fe_q = '0;
  logic        fe_strobe = 1'b0;
  wire  [15:0] scan_out;

  wire        phase_west, phase_east, res_valid, dsp_valid, hreadyout, hresp;
  wire [11:0] res_i, res_q;
  wire [15:0] dsp_i, dsp_q;
  wire [3:0]  dsp_finger;
  wire [1:0]  dsp_tap;
  wire [31:0] hrdata;

  // Mode func with the AHB idle
  pcc dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fe_i       (fe_i),
    .fe_q       (fe_q),
    .fe_strobe  (fe_strobe),
    .mod_i      (1'b0),
    .mod_q      (1'b0),
    .mod_valid  (1'b0),
    .phase_west (phase_west),
    .phase_east (phase_east),
    .res_i      (res_i),
    .res_q      (res_q),
    .res_valid  (res_valid),
    .dsp_i      (dsp_i),
    .dsp_q      (dsp_q),
    .dsp_finger (dsp_finger),
    .dsp_tap    (dsp_tap),
    .dsp_valid  (dsp_valid),
    .hsel       (1'b0),
    .haddr      (14'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Control outputs by name
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"res_valid", "dsp_valid", "hreadyout", "hresp",
                                        "phase_west", "phase_east", "scan_out"};
  int  unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int  not_idle;
  realtime first_not_idle;
  int  phase_pulses;
  int  valid_results;
  bit  checking = 1'b0;

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(res_valid);
      1: return $isunknown(dsp_valid);
      2: return $isunknown(hreadyout);
      3: return $isunknown(hresp);
      4: return $isunknown(phase_west);
      5: return $isunknown(phase_east);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // Check the outputs in the middle of every core and hclk cycle
  task automatic check_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_unknown(index)) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("reset check: %s is unknown at %t", NAMES[index], $realtime);
          if (index == OUTPUTS - 1) $display("reset check: scan_out is %b", scan_out);
        end
        unknown[index]++;
      end
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      if (not_idle == 0) begin
        first_not_idle = $realtime;
        $display("reset check: idle slave shows hreadyout %b, hresp %b at %t", hreadyout, hresp, $realtime);
      end
      not_idle++;
    end
  endtask

  always @(negedge clk_core) if (checking) check_outputs();
  always @(negedge hclk) if (checking) check_outputs();

  always @(negedge clk_core) begin
    if (checking && phase_west === 1'b1) phase_pulses++;
    if (checking && res_valid === 1'b1) valid_results++;
  end

  initial begin
    int failures;

    // Assert both resets from the start, when every register is unknown
    $timeformat(-9, 1, " ns", 0);
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (CHECK_FROM) @(posedge clk_core);
    checking = 1'b1;
    $display("reset check: both resets asserted, checking outputs from %t", $realtime);

    // Release hresetn after an hclk edge and rst_n after a core edge
    fork
      begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        #1 hresetn = 1'b1;
        $display("reset check: hresetn released at %t", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        #1 rst_n = 1'b1;
        $display("reset check: rst_n released at %t", $realtime);
      end
    join

    // Start the divided clocks: a sample edge every four core cycles, the
    // sample launched at it and the strobe toggled on the next core edge
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    $display("reset check: strobe starts at %t", $realtime);
    for (int cycle = 0; cycle < STROBE_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 4 == 0) #1 {fe_i, fe_q} = $urandom;
      if (cycle % 4 == 1) #1 fe_strobe = ~fe_strobe;
    end

    // Sum up
    checking = 1'b0;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        failures++;
        $display("reset check: %s unknown at %0d checks, first at %t", NAMES[index], unknown[index], first_unknown[index]);
      end else begin
        $display("reset check: %s known throughout", NAMES[index]);
      end
    end
    if (not_idle) begin
      failures++;
      $display("reset check: hreadyout not 1 or hresp not 0 at %0d idle checks, first at %t", not_idle, first_not_idle);
    end else begin
      $display("reset check: hreadyout 1 and hresp 0 throughout");
    end
    $display("reset check: %0d core cycles with phase_west high, %0d with res_valid high", phase_pulses, valid_results);
    if (phase_pulses == 0) begin
      failures++;
      $display("reset check: the divided clocks never started");
    end

    if (failures) begin
      $display("reset check: FAIL, %0d problems", failures);
      $fatal(1);
    end
    $display("reset check: PASS");
    $finish;
  end

endmodule
