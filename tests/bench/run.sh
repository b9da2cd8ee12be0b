#!/usr/bin/env bash
# Extra port bench
set -uo pipefail
cd "$(dirname "$0")/../.."

# Plusarg sets, one run each
runs=(
  "+test=second_reset +seed=1"
  "+test=second_reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
  "+test=ran_start +seed=3"
  "+test=ran_start +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
  "+test=taken +seed=5"
  "+test=taken +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
)

usage() {
  echo "usage: tests/bench/run.sh [--list] [--rtl DIR] [--build DIR] [--fingers \"8 4\"] [--only TEXT]"
}

rtl=rtl
build=build/extra-bench
fingers_list="8 4"
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --list) printf '%s\n' "${runs[@]}"; exit 0 ;;
    --rtl) rtl=${2%/}; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --fingers) fingers_list=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

fail_all() {
  echo "$1"
  echo "EXTRA BENCH FAIL"
  exit 1
}

# Find the memory and cell models
if [ -z "${PDK_ROOT:-}" ]; then
  fail_all "FAIL PDK_ROOT is not set"
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || fail_all "FAIL model $file not found"
done
[ -f "$rtl/pcc.sv" ] && [ -f rtl/files.f ] || fail_all "FAIL no design in $rtl"
mkdir -p "$build"
echo "design from $rtl, builds and logs in $build"

# Copy the design for one size
# The bench takes the top's default, so the four-finger copy changes it.
design_for() {
  local fingers=$1 copy=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$rtl"/*.sv "$copy"/
  if [ "$fingers" != 8 ]; then
    sed -i "s/parameter int FINGERS = 8\$/parameter int FINGERS = $fingers/" "$copy/pcc.sv"
  fi
  grep -q "parameter int FINGERS = $fingers\$" "$copy/pcc.sv"
}

# Build for one size unless the sources are unchanged
build_size() {
  local fingers=$1 out=$2
  local list=$out/files.f
  local sum
  design_for "$fingers" "$out/rtl" || { echo "FAIL FINGERS $fingers: pcc.sv does not set FINGERS = $fingers"; return 1; }
  printf '%s\n' "${models[@]}" > "$list"
  sed "s#^rtl/#$out/rtl/#" rtl/files.f | grep -v '^\s*$' >> "$list"
  printf '%s\n' tb/pcc_tb_ahb.sv tb/pcc_tb_front_end.sv tests/bench/pcc_extra_tb.sv >> "$list"
  sum=$(cat $(cat "$list") | md5sum)
  if [ -x "$out/obj/pcc_extra_tb" ] && [ "$(cat "$out/sources.md5" 2>/dev/null)" = "$sum" ]; then
    echo "== FINGERS $fingers: build in $out/obj is up to date"
    return 0
  fi
  echo "== FINGERS $fingers: building"
  local started=$SECONDS
  rm -f "$out/obj/pcc_extra_tb" "$out/sources.md5"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL --top-module pcc_extra_tb \
      -Mdir "$out/obj" -o pcc_extra_tb -f "$list" > "$out/build.log" 2>&1; then
    echo "FAIL FINGERS $fingers: build, see $out/build.log"
    return 1
  fi
  echo "$sum" > "$out/sources.md5"
  echo "built in $((SECONDS - started)) s"
}

passed=0
failed=0
for fingers in $fingers_list; do
  out=$build/fingers_$fingers
  mkdir -p "$out"
  if ! build_size "$fingers" "$out"; then
    failed=$((failed + ${#runs[@]}))
    continue
  fi

  # Run every plusarg set with the core period last
  index=0
  for set in "${runs[@]}"; do
    index=$((index + 1))
    if [ -n "$only" ] && [[ "$set" != *"$only"* ]]; then
      continue
    fi
    log=$out/run_$index.log
    started=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/pcc_extra_tb" $set +period_ns=6.45 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $started" | bc)
    # Skip the simulator's closing report, whose lines start with a dash
    last=$(grep -v '^[[:space:]]*$' "$log" | grep -v '^- ' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
      printf 'PASS FINGERS %s %-70s %5.2f s\n' "$fingers" "$set" "$seconds"
      passed=$((passed + 1))
    else
      printf 'FAIL FINGERS %s %-70s %5.2f s, exit %s, see %s\n' "$fingers" "$set" "$seconds" "$status" "$log"
      grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "EXTRA BENCH FAIL"
  exit 1
fi
echo "EXTRA BENCH PASS"
