#!/bin/sh
# Show that the finger engine bench fails on broken copies of the engine
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/engine}/broken
SEED=${SEED:-2}
PDK_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD"
python3 tests/unit/finger_engine/golden.py --seed "$SEED" --out "$BUILD/data" > /dev/null
status=0

# Each line: a name and a sed edit of the engine
while read -r name edit; do
  sed "$edit" rtl/pcc_finger_engine.sv > "$BUILD/pcc_finger_engine.sv"
  if cmp -s rtl/pcc_finger_engine.sv "$BUILD/pcc_finger_engine.sv"; then
    echo "check_bench.sh: $name did not change the engine"
    status=1
    continue
  fi
  rm -rf "$BUILD/obj"
  verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module finger_engine_tb -Mdir "$BUILD/obj" -o finger_engine_tb \
    tests/unit/finger_engine/finger_engine_tb.sv "$BUILD/pcc_finger_engine.sv" rtl/pcc_nco_table.sv rtl/pcc_sram_64x64.sv \
    rtl/pcc_clock_gate.sv $PDK_LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $PDK_LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $PDK_LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$BUILD/$name.build.log" 2>&1
  "$BUILD/obj/finger_engine_tb" +data="$BUILD/data" > "$BUILD/$name.log" 2>&1
  if grep -q "BENCH FAIL\|Assertion failed\|%Error" "$BUILD/$name.log"; then
    echo "check_bench.sh: $name caught: $(grep -m 1 'FAIL\|Error' "$BUILD/$name.log")"
  else
    echo "check_bench.sh: $name NOT caught"
    status=1
  fi
done <<'LIST'
gain_shift s/e7_scaled_i = 14'(full_i >>> 10);/e7_scaled_i = 14'(full_i >>> 9);/
pll_sign s/3'd4: error_pll <= error_pll - 44'(multiply_product);/3'd4: error_pll <= error_pll + 44'(multiply_product);/
dll_saturation s/      return 16'h7fff;/      return 16'h7ffe;/
delay_range s/finger_error = (held_wdata\[27:0\] < DELAY_MIN)/finger_error = (held_wdata[27:0] < 28'd5)/
table_half s/assign table_write_mask = held_address\[2\] ?/assign table_write_mask = held_address[3] ?/
wrong_writer s/      e2_slot <= e1_slot;/      e2_slot <= slot;/
double_write s/      state_write\[f\] = e2_run \&\& (e2_slot == 2'(f));/      state_write[f] = e2_run \&\& (e2_slot[1] == f[1]);/
twice_per_period s/      e1_slot <= slot;/      e1_slot <= {slot[1], 1'b0};/
running_table s/end else if (run_copy != 4'd0) begin/end else if (run_copy == 4'd15) begin/
accumulator_clear s/        if (e22_tag.first) begin/        if (1'b0) begin/
correlation_pair s/      e20_pair_low\[2\*x+1\] = 21'(e20_product_low\[x\]\[1\]\[0\]) - /      e20_pair_low[2*x+1] = 21'(e20_product_low[x][1][0]) + /
paused_read s/    if (e3_live \&\& read_fresh) begin/    if (e3_live) begin/
refused_table s/held_table \&\& (run_copy == 4'd0) \&\& tables_free/held_table \&\& tables_free/
live_own_code s/own_code_window\[chip\[4:0\]\]/own_code[chip[4:0]]/g
live_gain_loop s/step_gain_i = gain_on_copy ?/step_gain_i = gain_on ?/
live_pll_shift s/shifted_theta = error_pll >>> pll_p_copy;/shifted_theta = error_pll >>> pll_p;/
live_start_values s/assign commit_apply = (commit || commit_held) \&\& !copy_instant \&\& !start_window;/assign commit_apply = commit;/
no_window_zero s/assign e0_late_window = (engine_sample\[6:0\] == 7'd1) \&\& !window_opened;/assign e0_late_window = 1'b0;/
LIST

# A delay line that answers too late must trip the buffer check
rm -rf "$BUILD/obj"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module finger_engine_tb -Mdir "$BUILD/obj" -o finger_engine_tb \
  tests/unit/finger_engine/finger_engine_tb.sv rtl/pcc_finger_engine.sv rtl/pcc_nco_table.sv rtl/pcc_sram_64x64.sv \
  rtl/pcc_clock_gate.sv $PDK_LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $PDK_LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $PDK_LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$BUILD/slow_fetch.build.log" 2>&1
"$BUILD/obj/finger_engine_tb" +data="$BUILD/data" +slow_fetch > "$BUILD/slow_fetch.log" 2>&1
if grep -q "symbol buffer not filled" "$BUILD/slow_fetch.log"; then
  echo "check_bench.sh: slow_fetch caught: $(grep -m 1 'symbol buffer' "$BUILD/slow_fetch.log")"
else
  echo "check_bench.sh: slow_fetch NOT caught"
  status=1
fi
exit $status
