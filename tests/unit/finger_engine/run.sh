#!/bin/sh
# Build and run the finger engine unit test
#
# Verilator runs by default. SIM_COMMAND, when set, names a second simulator
# that takes the sources and plusargs on its command line.
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/engine}
SEEDS=${SEEDS:-"1 2 3 4"}
PDK_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
FILES="tests/unit/finger_engine/finger_engine_tb.sv rtl/pcc_finger_engine.sv rtl/pcc_nco_table.sv rtl/pcc_sram_64x64.sv rtl/pcc_clock_gate.sv
  $PDK_LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $PDK_LIB/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $PDK_LIB/sg13g2_stdcell/verilog/sg13g2_udp.v
  $PDK_LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for file in $FILES; do
  if [ ! -f "$file" ]; then
    echo "run.sh: FAIL, missing $file"
    exit 1
  fi
done
mkdir -p "$BUILD"
simulators=verilator
if [ -n "$SIM_COMMAND" ]; then
  simulators="verilator second"
fi
status=0

# Build the Verilator model once
echo "run.sh: building with Verilator"
if ! verilator --binary --timing -j 2 --assert --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module finger_engine_tb -Mdir "$BUILD/obj" -o finger_engine_tb $FILES > "$BUILD/verilator_build.log" 2>&1; then
  echo "run.sh: FAIL, Verilator build, see $BUILD/verilator_build.log"
  exit 1
fi

# Run every seed, with and without pauses
for seed in $SEEDS; do
  python3 tests/unit/finger_engine/golden.py --seed "$seed" --out "$BUILD/unit_$seed"
  for simulator in $simulators; do
    for mode in pauses no_pauses; do
      log="$BUILD/unit_${seed}_${simulator}_$mode.log"
      extra=""
      if [ "$mode" = no_pauses ]; then
        extra="+no_pauses"
      fi
      if [ "$simulator" = verilator ]; then
        "$BUILD/obj/finger_engine_tb" +data="$BUILD/unit_$seed" $extra > "$log" 2>&1 || true
      else
        $SIM_COMMAND -DFUNCTIONAL --timescale 1ns/1ps --top finger_engine_tb $FILES \
          +data="$BUILD/unit_$seed" $extra > "$log" 2>&1 || true
      fi
      if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error\|ERROR\|FATAL" "$log"; then
        echo "run.sh: seed $seed $simulator $mode PASS ($(grep 'replicas compared' "$log"))"
      else
        echo "run.sh: seed $seed $simulator $mode FAIL, see $log"
        status=1
      fi
    done
  done
done
exit $status
