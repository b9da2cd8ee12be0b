#!/usr/bin/env bash
# Index checks on the RTL
set -u
cd "$(dirname "$0")/../../.."

build=build/index
period_ns=6.45
# The bench comes from the copy that make src patches
bench_root=${INDEX_BENCH_ROOT:-build/src}
targets=(candidate read_bank select_finger select_tap)
passed=0
failed=0

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 2
fi
mkdir -p "$build/logs"
if [ ! -f "$bench_root/design.json" ] || [ ! -f "$bench_root/copy/tb/runs.txt" ]; then
  echo "FAIL: no bench copy in $bench_root, run make src first"
  exit 1
fi

# file list: kit models, RTL, checks, forcing module, bench of design.json
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$build/files.f
{
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "-f rtl/files.f"
  echo "$bench_root/copy/tb/pcc_tb_index_check.sv"
  echo "tests/cases/index/force_index.sv"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$bench_root/design.json"
} > "$files" || { echo "FAIL: no bench files from design.json"; exit 1; }

# build once
echo "building the bench with the index checks into $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
      --top-module pcc_tb --build-jobs 2 -Mdir "$build/obj" -o pcc_tb -f "$files" \
      > "$build/verilator.log" 2>&1; then
  grep -m 20 "%Error" "$build/verilator.log"
  echo "FAIL: build, see $build/verilator.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# check that every check is in the build
for name in a_candidate a_read_bank a_select_finger a_select_tap; do
  if ! grep -rq "$name" "$build/obj"/*.cpp; then
    echo "FAIL: check $name is not in the build"
    failed=$((failed + 1))
  fi
done

# run one entry, then judge its log
run() {
  local label=$1 expect=$2
  shift 2
  local log=$build/logs/$(echo "$label" | tr ' =+/' '____').log
  # shellcheck disable=SC2068
  timeout 300 "$build/obj/pcc_tb" $@ +period_ns=$period_ns > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed|INDEX CHECK" "$log"; then
      passed=$((passed + 1))
      echo "PASS  $label"
    else
      failed=$((failed + 1))
      echo "FAIL  $label, see $log"
      grep -m 5 -E "BENCH FAIL|%Error|Assertion failed|INDEX CHECK" "$log" | sed 's/^/      /'
    fi
  else
    if grep -q "Assertion failed in .*u_index_check.*$expect" "$log" && grep -q "INDEX CHECK" "$log"; then
      passed=$((passed + 1))
      echo "PASS  $label (failed as it must)"
      grep -m 1 "INDEX CHECK" "$log" | sed 's/^/      /'
    else
      failed=$((failed + 1))
      echo "FAIL  $label: check $expect did not fire, see $log"
    fi
  fi
}

# every bench run, with the checks on
while IFS= read -r entry; do
  [ -z "$entry" ] && continue
  case "$entry" in \#*) continue ;; esac
  run "$entry" pass $entry
done < "$bench_root/copy/tb/runs.txt"

# each index forced out of range must fail its own check
for target in "${targets[@]}"; do
  case $target in
    candidate) check=a_candidate ;;
    read_bank) check=a_read_bank ;;
    select_finger) check=a_select_finger ;;
    select_tap) check=a_select_tap ;;
  esac
  run "+test=workload +force_index=$target" "$check" +test=workload +force_index=$target
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
