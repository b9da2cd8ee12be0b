#!/usr/bin/env bash
# Port tests of the block
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/ports/run.sh [--rtl FILELIST] [--build DIR] [--fingers \"8 4\"] [--no-four-state] [TEST]..."
  echo "tests: ${all_tests[*]}"
}

all_tests=(refused_table own_settings rst_access one_commit double_restart early_own commit_bound rst_okay_bound)
rtl_list=rtl/files.f
build=build/ports
fingers_list="8 4"
four_state=1
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_list=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --fingers) fingers_list=$2; shift 2 ;;
    --no-four-state) four_state=0; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=("${all_tests[@]}")
fi
for name in "${tests[@]}"; do
  case " ${all_tests[*]} " in
    *" $name "*) ;;
    *) echo "FAIL unknown test $name"; usage; exit 2 ;;
  esac
done

# Collect the models, the design and the bench
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL PDK_ROOT is not set"
  exit 1
fi
if [ ! -f "$rtl_list" ]; then
  echo "FAIL no RTL file list at $rtl_list"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
files=$build/files.f
: > "$files"
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "FAIL model $file not found"
    exit 1
  fi
  echo "$file" >> "$files"
done
{
  echo "-f $rtl_list"
  echo "tb/pcc_tb_ahb.sv"
  echo "tb/pcc_tb_front_end.sv"
  echo "tests/ports/tb_ports_monitor.sv"
  echo "tests/ports/tb_ports.sv"
} >> "$files"
echo "design from $rtl_list, builds and logs in $build"

# Code phases of the early start from the model
code_file=$build/code_phase.hex
if ! python3 tests/ports/code_phase.py --delay 222287 --rate 0x7FFF --out "$code_file" > "$build/code_phase.log" 2>&1; then
  echo "FAIL the model did not give the code phases, see $build/code_phase.log"
  exit 1
fi

# Build for one size, unless the last build used the same sources and none is newer
build_size() {
  local fingers=$1 out=$2
  local binary=$out/obj/tb_ports
  local sources
  sources=$(sed 's/^-f //' "$files"; grep -v '^\s*$' "$rtl_list")
  if [ -x "$binary" ] && [ "$(cat "$out/sources" 2>/dev/null)" = "$sources" ]; then
    local fresh=1
    for file in $sources; do
      if [ "$file" -nt "$binary" ]; then
        fresh=0
      fi
    done
    if [ $fresh -eq 1 ]; then
      echo "== FINGERS $fingers: build in $out/obj is up to date"
      return 0
    fi
  fi
  echo "== FINGERS $fingers: building"
  local started
  started=$(date +%s)
  rm -f "$binary" "$out/sources"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --top-module tb_ports -GFINGERS="$fingers" \
      -Mdir "$out/obj" -o tb_ports -f "$files" > "$out/build.log" 2>&1; then
    return 1
  fi
  echo "$sources" > "$out/sources"
  echo "built in $(( $(date +%s) - started )) s"
}

# Report one run from its exit status and its last lines
report() {
  local label=$1 log=$2 status=$3 seconds=$4
  if [ "$status" -eq 0 ] && grep -q "^TEST PASS" "$log" && ! grep -q "^TEST FAIL" "$log"; then
    echo "PASS $label (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "FAIL $label (${seconds} s, exit $status), see $log"
    grep -m 3 "^FAIL" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

failed=0
passed=0
for fingers in $fingers_list; do
  out=$build/fingers_$fingers
  mkdir -p "$out"
  if ! build_size "$fingers" "$out"; then
    echo "FAIL FINGERS $fingers build, see $out/build.log"
    failed=$((failed + ${#tests[@]}))
    continue
  fi

  # Run each test under Verilator, then in four states
  for name in "${tests[@]}"; do
    log=$out/$name.log
    started=$(date +%s)
    "$out/obj/tb_ports" +test="$name" +seed=3 +code_file="$code_file" > "$log" 2>&1
    report "$name FINGERS $fingers verilator" "$log" $? $(( $(date +%s) - started ))
    if [ $four_state -eq 1 ]; then
      log=$out/${name}_four_state.log
      started=$(date +%s)
      tools/four_state_sim.sh tb_ports 3 -DFUNCTIONAL -GFINGERS="$fingers" -f "$files" \
        +test="$name" +seed=3 +code_file="$code_file" > "$log" 2>&1
      report "$name FINGERS $fingers four-state" "$log" $? $(( $(date +%s) - started ))
    fi
  done
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "PORT TESTS FAIL"
  exit 1
fi
echo "PORT TESTS PASS"
