#!/usr/bin/env bash
# Build the testbench and run each of its runs
set -u

usage() {
  echo "usage: scripts/run_bench.sh [--rtl FILELIST] [--tb DIR] [--runs FILE] [--build DIR] [--four-state] [--only PATTERN] [--build-only] [--no-build]"
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_list=rtl/files.f
tb_dir=tb
runs_file=""
build=build/bench
simulator=verilator
only=""
build_only=0
no_build=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_list=$2; shift 2 ;;
    --tb) tb_dir=$2; shift 2 ;;
    --runs) runs_file=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --four-state) simulator=four_state; shift ;;
    --only) only=$2; shift 2 ;;
    --build-only) build_only=1; shift ;;
    --no-build) no_build=1; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

period_ns=6.45

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 2
fi
if [ ! -f "$rtl_list" ]; then
  echo "no RTL file list at $rtl_list"
  exit 2
fi

logs=$build/logs/$simulator
mkdir -p "$logs"

# file list: kit models, RTL, bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$build/files.f
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "-f $rtl_list"
  echo "$tb_dir/pcc_tb_ahb.sv"
  echo "$tb_dir/pcc_tb_front_end.sv"
  echo "$tb_dir/pcc_tb_phase_check.sv"
  echo "$tb_dir/pcc_tb_start_guard.sv"
  echo "$tb_dir/pcc_tb.sv"
} > "$files"

# build once, or use the build of an earlier call with the same --build
if [ "$simulator" = verilator ] && [ "$no_build" = 1 ]; then
  if [ ! -x "$build/obj/pcc_tb" ]; then
    echo "no testbench built in $build/obj"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "using the testbench built in $build/obj"
elif [ "$simulator" = verilator ]; then
  echo "building the testbench with Verilator into $build/obj"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
        --top-module pcc_tb --build-jobs 2 -Mdir "$build/obj" -o pcc_tb -f "$files" \
        > "$build/verilator.log" 2>&1; then
    grep -m 20 "%Error" "$build/verilator.log"
    echo "build failed, see $build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi
[ "$build_only" = 1 ] && exit 0

passed=0
failed=0
total_start=$(date +%s.%N)
while IFS= read -r entry; do
  [ -z "$entry" ] && continue
  case "$entry" in \#*) continue ;; esac
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && ! echo "$name" | grep -q -- "$only"; then continue; fi
  log=$logs/$(echo "$name" | tr ',=+/' '_-__').log
  start=$(date +%s.%N)
  seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    timeout 300 "$build/obj/pcc_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  else
    timeout 600 tools/four_state_sim.sh pcc_tb "${seed:-1}" -DFUNCTIONAL -f "$files" \
      $entry +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "PASS  %-40s %6.1f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-40s %6.1f s  %s\n" "$name" "$seconds" "$log"
    grep -m 5 -E "BENCH FAIL|%Error|Assertion failed" "$log" | sed 's/^/      /'
  fi
done < "${runs_file:-$tb_dir/runs.txt}"
printf "runs took %.1f s together\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
