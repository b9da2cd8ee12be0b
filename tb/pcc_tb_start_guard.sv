// Start guard test
`timescale 1ns/1ps

module pcc_tb_start_guard;

  localparam logic [13:0] OWN_CODE = 14'h0010;
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  // bounds of the interface in func, core cycles from the rise of rst_n to
  // the end of the first data-phase cycle
  localparam real LAST_ERROR = 13.0;
  localparam real FIRST_OKAY = 17.0;

  // bounds in scan capture, the scan_clk edge that ends the address phase
  localparam int SCAN_LAST_ERROR = 11;
  localparam int SCAN_FIRST_OKAY = 12;

  localparam int FUNC_TRIALS = 36;
  localparam int SCAN_OFFSETS = 5;

  // trial kinds
  localparam int MUST_ERROR = 0;
  localparam int BETWEEN = 1;
  localparam int MUST_OKAY = 2;

  real hclk_period;
  real scan_period;
  real highest_error;
  real lowest_okay;
  int  between_okay;
  int  between_error;
  int  scan_last_error;
  int  scan_first_okay;

  function automatic string kind_name(int kind);
    case (kind)
      MUST_ERROR: return "last that must end ERROR";
      BETWEEN: return "between the bounds";
      default: return "first that must end OKAY";
    endcase
  endfunction

  // Measure the clock periods
  task automatic measure_hclk();
    realtime first;
    @(posedge pcc_tb.hclk);
    first = $realtime;
    @(posedge pcc_tb.hclk);
    hclk_period = $realtime - first;
  endtask

  task automatic measure_scan_clk();
    realtime first;
    @(posedge pcc_tb.scan_clk);
    first = $realtime;
    @(posedge pcc_tb.scan_clk);
    scan_period = $realtime - first;
  endtask

  // Check the write's effect against its response
  task automatic check_effect(logic [31:0] written, int result, string what);
    logic [31:0] data;
    int read_result;
    pcc_tb.ahb.read(OWN_CODE, data, read_result);
    if (read_result != OKAY)
      pcc_tb.fail($sformatf("%s: read-back of OWN_CODE ended %s", what, pcc_tb.result_name(read_result)));
    else if (result == OKAY && data !== written)
      pcc_tb.fail($sformatf("%s: write ended OKAY but OWN_CODE reads 0x%08h, expected 0x%08h", what, data, written));
    else if (result == ERROR && data !== 32'h0)
      pcc_tb.fail($sformatf("%s: write ended ERROR but OWN_CODE reads 0x%08h, expected 0", what, data));
  endtask

  // One rst_n pulse in func and one write near the end of the guard.
  task automatic functional_trial(int trial, int kind, real lead);
    realtime rise;
    realtime edge_time;
    realtime first_hclk;
    real judged;
    real step;
    logic [31:0] data;
    logic [31:0] written;
    int result;
    int skip;

    // hold rst_n low for 20 core cycles with the bus idle
    pcc_tb.rst_n = 0;
    repeat (20) @(posedge pcc_tb.clk_core);

    // release it a chosen part of a core cycle before a core edge, and move
    // the hclk phase by a random number of core cycles
    skip = pcc_tb.random_range(0, 9);
    repeat (skip) @(posedge pcc_tb.clk_core);
    #((1.0 - lead) * pcc_tb.period_ns);
    pcc_tb.rst_n = 1;
    rise = $realtime;

    // pick the hclk edge after which the address phase starts
    step = hclk_period / pcc_tb.period_ns;
    first_hclk = -1.0;
    forever begin
      @(posedge pcc_tb.hclk);
      edge_time = $realtime;
      if (first_hclk < 0.0) first_hclk = edge_time;
      judged = (edge_time + 2.0 * hclk_period - rise) / pcc_tb.period_ns;
      if (kind == MUST_ERROR && judged <= LAST_ERROR && judged + step > LAST_ERROR) break;
      if (kind == BETWEEN && judged > LAST_ERROR && judged < FIRST_OKAY) break;
      if (kind == MUST_OKAY && judged >= FIRST_OKAY) break;
      if (judged > FIRST_OKAY + step) begin
        pcc_tb.fail($sformatf("start guard trial %0d found no hclk edge for its kind", trial));
        return;
      end
    end

    // write OWN_CODE in the next cycle
    #(1.0);
    written = 32'h5a00_0000 | trial;
    pcc_tb.ahb.access(OWN_CODE, 1'b1, 3'd2, written, data, result, 1);
    $display("func trial %2d: rst_n rises %0.2f core cycle before a core edge and %0.2f hclk cycle before an hclk edge; address phase ends %0.2f, first data-phase cycle %0.2f core cycles after the rise: %s (%s)",
             trial, lead, (first_hclk - rise) / hclk_period, judged - step, judged, pcc_tb.result_name(result), kind_name(kind));

    if (result != OKAY && result != ERROR) begin
      pcc_tb.fail($sformatf("write judged %0.2f core cycles after rst_n rose ended %s", judged, pcc_tb.result_name(result)));
      return;
    end
    if (kind == MUST_ERROR && result != ERROR)
      pcc_tb.fail($sformatf("write judged %0.2f core cycles after rst_n rose ended %s, expected ERROR",
                            judged, pcc_tb.result_name(result)));
    if (kind == MUST_OKAY && result != OKAY)
      pcc_tb.fail($sformatf("write judged %0.2f core cycles after rst_n rose ended %s, expected OKAY",
                            judged, pcc_tb.result_name(result)));
    if (result == ERROR && judged > highest_error) highest_error = judged;
    if (result == OKAY && judged < lowest_okay) lowest_okay = judged;
    if (kind == BETWEEN) begin
      if (result == OKAY) between_okay++;
      else between_error++;
    end

    // read back once the guard has ended
    while ($realtime < rise + 20.0 * pcc_tb.period_ns) @(posedge pcc_tb.hclk);
    check_effect(written, result, $sformatf("func trial %0d", trial));
  endtask

  // One rst_n pulse in scan capture and one write whose address phase ends
  // on the given scan_clk edge after the rise.
  task automatic scan_trial(int trial, int address_edge, real offset);
    logic [31:0] data;
    logic [31:0] written;
    int result;
    int expected;

    pcc_tb.rst_n = 0;
    repeat (16) @(posedge pcc_tb.scan_clk);

    // release it part of a scan_clk cycle after an edge
    @(posedge pcc_tb.scan_clk);
    #(offset * scan_period);
    pcc_tb.rst_n = 1;

    // start the address phase after edge address_edge - 1
    repeat (address_edge - 1) @(posedge pcc_tb.scan_clk);
    #(1.0);
    written = 32'h5c00_0000 | trial;
    pcc_tb.ahb.access(OWN_CODE, 1'b1, 3'd2, written, data, result, 1);
    expected = address_edge <= SCAN_LAST_ERROR ? ERROR : OKAY;
    $display("scan trial %2d: rst_n rises %0.2f scan_clk cycle after an edge, address phase ends on edge %0d: %s",
             trial, offset, address_edge, pcc_tb.result_name(result));
    if (result != expected)
      pcc_tb.fail($sformatf("scan capture write with its address phase on scan_clk edge %0d ended %s, expected %s",
                            address_edge, pcc_tb.result_name(result), pcc_tb.result_name(expected)));
    if (result == ERROR && address_edge > scan_last_error) scan_last_error = address_edge;
    if (result == OKAY && address_edge < scan_first_okay) scan_first_okay = address_edge;
    if (result == OKAY || result == ERROR) check_effect(written, result, $sformatf("scan trial %0d", trial));
  endtask

  task automatic run();
    real leads [5] = '{0.05, 0.3, 0.5, 0.7, 0.95};
    real offsets [SCAN_OFFSETS] = '{0.05, 0.25, 0.5, 0.75, 0.95};

    highest_error = -1.0;
    lowest_okay = 1.0e9;
    between_okay = 0;
    between_error = 0;
    scan_last_error = -1;
    scan_first_okay = 1000;

    pcc_tb.initial_reset();
    pcc_tb.wait_core(40);
    pcc_tb.read_id();
    measure_hclk();
    $display("hclk period %0.2f ns, %0.3f core cycles", hclk_period, hclk_period / pcc_tb.period_ns);

    // func: each kind at every release phase, with the hclk phase drifting
    for (int trial = 0; trial < FUNC_TRIALS; trial++)
      functional_trial(trial, trial % 3, leads[(trial / 3) % 5]);
    $display("func: latest ERROR at %s and earliest OKAY at %s core cycles after rst_n rose, at the end of the first data-phase cycle",
             highest_error < 0.0 ? "none" : $sformatf("%0.2f", highest_error),
             lowest_okay > 1.0e8 ? "none" : $sformatf("%0.2f", lowest_okay));
    $display("func: %0d writes between the bounds ended OKAY and %0d ERROR", between_okay, between_error);

    // scan capture: every register on scan_clk, resets from the pins
    pcc_tb.armed = 0;
    pcc_tb.rst_n = 0;
    repeat (4) @(posedge pcc_tb.clk_core);
    pcc_tb.scan_mode = 1;
    pcc_tb.scan_en = 0;
    measure_scan_clk();
    $display("scan capture: scan_mode 1, scan_en 0, scan_clk period %0.2f ns", scan_period);
    for (int k = 0; k < SCAN_OFFSETS; k++) begin
      scan_trial(2 * k, SCAN_LAST_ERROR, offsets[k]);
      scan_trial(2 * k + 1, SCAN_FIRST_OKAY, offsets[k]);
    end
    $display("scan capture: latest ERROR on edge %s and earliest OKAY on edge %s after rst_n rose",
             scan_last_error < 0 ? "none" : $sformatf("%0d", scan_last_error),
             scan_first_okay > 999 ? "none" : $sformatf("%0d", scan_first_okay));
  endtask

endmodule
