#!/usr/bin/env bash
# Unit testbenches of the control units
set -uo pipefail
cd "$(dirname "$0")/../.."

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
memories="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=()
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$memories/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: model $file not found"
    exit 1
  fi
  models+=(-v "$file")
done
build=${UNIT_BUILD:-build/control/unit}
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(clkgen reset regfile top)
fi
failed=0

# Report one run and keep its log
# A run with +wrong_expectation must fail, which shows that the checks bite.
check() {
  local label=$1 expect=$2 log=$3 status=$4
  local passed=0
  if [ "$status" -eq 0 ] && grep -q "^TEST PASS" "$log"; then
    passed=1
  fi
  if [ "$expect" = pass ] && [ $passed -eq 1 ]; then
    echo "PASS $label"
  elif [ "$expect" = fail ] && [ $passed -eq 0 ]; then
    echo "PASS $label (failed as it must)"
  else
    echo "FAIL $label, see $log"
    failed=1
  fi
}

# Pick the parameter sets of each unit
variants_of() {
  case $1 in
    regfile) echo "8 4 12" ;;
    *) echo "-" ;;
  esac
}

for unit in "${units[@]}"; do
 for fingers in $(variants_of "$unit"); do
  top=tb_$unit
  list=tests/unit/$unit/files.f
  out=$build/$unit
  parameters=()
  if [ "$fingers" != "-" ]; then
    out=$build/$unit/fingers_$fingers
    parameters=(-GFINGERS="$fingers")
  fi
  mkdir -p "$out"
  echo "== $unit${parameters:+ ${parameters[*]}}"

  # Build and run under Verilator
  if verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-ZERODLY --top-module "$top" -Mdir "$out/verilator" "${parameters[@]}" \
      -f "$list" "${models[@]}" > "$out/verilator_build.log" 2>&1; then
    "$out/verilator/V$top" +verilator+seed+7 > "$out/verilator.log" 2>&1
    check "${unit}${fingers/#-/} verilator" pass "$out/verilator.log" $?
    "$out/verilator/V$top" +verilator+seed+7 +wrong_expectation > "$out/verilator_wrong.log" 2>&1
    check "${unit}${fingers/#-/} verilator +wrong_expectation" fail "$out/verilator_wrong.log" $?
  else
    echo "FAIL ${unit}${fingers/#-/} verilator build, see $out/verilator_build.log"
    failed=1
  fi

  # Run in four states
  for plusarg in "" "+wrong_expectation"; do
    log=$out/four_state${plusarg:+_wrong}.log
    tools/four_state_sim.sh "$top" 1 "${parameters[@]}" \
      -f "$list" "${models[@]}" $plusarg > "$log" 2>&1
    status=$?
    if [ -z "$plusarg" ]; then
      check "${unit}${fingers/#-/} four-state" pass "$log" $status
    else
      check "${unit}${fingers/#-/} four-state +wrong_expectation" fail "$log" $status
    fi
  done
 done
done

if [ $failed -ne 0 ]; then
  echo "UNIT TESTS FAIL"
  exit 1
fi
echo "UNIT TESTS PASS"
