// Array index checks of the RTL

// The RTL reads these arrays with indices wider than their ranges. Each
// check holds the index inside the range in every cycle out of reset, so
// that no read can give x in simulation and another value in the netlist.
// They look inside the design, so they are bound only in the own run of
// tests/cases/index, never in the sign-off bench, which also runs on
// netlists.

module pcc_tb_delay_line_index #(
  parameter int FINGERS = 8,
  parameter int BANKS = 6
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] candidate [FINGERS],
  input logic [2:0] read_bank_c
);

  // open[candidate[step]] in the fetch arbiter
  for (genvar step = 0; step < FINGERS; step++) begin : g_step
    a_candidate: assert property (@(posedge clk) disable iff (!rst_n) int'(candidate[step]) < FINGERS)
      else $error("INDEX CHECK candidate[%0d] is %0d, open has %0d entries", step, candidate[step], FINGERS);
  end

  // bank_data[read_bank_c] in the output select
  a_read_bank: assert property (@(posedge clk) disable iff (!rst_n) int'(read_bank_c) < BANKS)
    else $error("INDEX CHECK read_bank_c is %0d, bank_data has %0d entries", read_bank_c, BANKS);

endmodule

module pcc_tb_despreader_bank_index #(
  parameter int FINGERS = 8
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] select_finger,
  input logic [1:0] select_tap
);

  // result_i[select_finger][select_tap] and result_q at the output registers
  a_select_finger: assert property (@(posedge clk) disable iff (!rst_n) int'(select_finger) < FINGERS)
    else $error("INDEX CHECK select_finger is %0d, result_i and result_q have %0d fingers", select_finger, FINGERS);

  a_select_tap: assert property (@(posedge clk) disable iff (!rst_n) select_tap < 2'd3)
    else $error("INDEX CHECK select_tap is %0d, result_i and result_q have 3 taps", select_tap);

endmodule

bind pcc_delay_line pcc_tb_delay_line_index #(.FINGERS(FINGERS), .BANKS(BANKS)) u_index_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .candidate   (candidate),
  .read_bank_c (read_bank_c)
);

bind pcc_despreader_bank pcc_tb_despreader_bank_index #(.FINGERS(FINGERS)) u_index_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .select_finger (select_finger),
  .select_tap    (select_tap)
);
