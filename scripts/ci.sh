#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step and count it
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# Run the sign-off command, which exits 0 on PASS, OPEN and PARTIAL only
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

# Free disk for the build folder, which grew to 24 GB in a run at three
# levels (runs/ci-disk.rst). Without it the run fails late on a full disk,
# so it ends here.
CI_DISK_NEED_GB=${CI_DISK_NEED_GB:-35}
step disk bash scripts/disk_check.sh build "$CI_DISK_NEED_GB"
if [ "$failed" -ne 0 ]; then
  echo "ci: not started, the disk is too full for the run"
  echo "$passed passed, $failed failed"
  exit 1
fi

# Copy the sources of both levels once, before the lanes share them
step sources make src pcc4-src

# Derivative pcc4, in a lane of its own beside the released levels
pcc4_lane() {
  passed=0
  failed=0
  failures=()
  step pcc4-test make pcc4-test
  signoff_step pcc4-function signoff/pcc4.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-pcc4 -j 6
  step pcc4-flow-and-own-checks make pcc4-own-checks
  signoff_step pcc4-early signoff/pcc4.toml --early build/pcc4/flow/pcc_place.def --out build/signoff-early-pcc4 -j 6
  step pcc4-floorplan make pcc4-check-floorplan pcc4-check-floorplan-bad pcc4-check-floorplan-first-pass pcc4-utilization-bad
  signoff_step pcc4-layout-signoff signoff/pcc4.toml --only routing,slack --out build/signoff-ci-layout-pcc4 -j 6
  echo "$passed $failed ${failures[*]:-}" > build/ci/pcc4-lane.result
}
rm -f build/ci/pcc4-lane.result
pcc4_lane > build/ci/pcc4-lane.out 2>&1 &
lane=$!
echo "ci: pcc4 lane started, log build/ci/pcc4-lane.out"

# Reference model
step model-test python3 model/test_model.py

# Unit testbenches
step unit-control bash tests/unit/run.sh
step unit-datapath python3 tests/unit/datapath/run.py
step unit-engine env BUILD=build/ci/engine tools/finger_engine_unit.sh

# Index assertions on the RTL, each seen to fail on a forced index
step index-check make index-check

# Port tests and the extra bench at eight and four fingers, and the memory
# controls' registers
step port-tests make port-tests
step extra-bench make extra-bench
step sram-control make sram-control-check

# Bench with the clip case at its end
step bench make bench

# Testbench, coverage and mutants on the RTL
signoff_step function signoff/pcc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

# Flow at full size through detailed routing, then the own checks of the
# routed layout in the same make, as make signoff runs them from an empty
# build folder
step flow-and-own-checks make own-checks

# Constraints and floorplan on the placed layout
signoff_step early signoff/pcc.toml --early build/flow/pcc_place.def --out build/signoff-early -j 8
step floorplan make check-floorplan

# Strict antenna deck on a layout that it must reject
step antenna-bad make antenna-strict-bad

# Router checks and slack on the routed layout
signoff_step layout signoff/pcc.toml --only routing,slack --out build/signoff-ci-layout -j 8

# Join the pcc4 lane
wait $lane
sed 's/^/pcc4 lane: /' build/ci/pcc4-lane.out
if [ -f build/ci/pcc4-lane.result ]; then
  read -r lane_passed lane_failed lane_failures < build/ci/pcc4-lane.result
  passed=$((passed + lane_passed))
  failed=$((failed + lane_failed))
  [ -n "$lane_failures" ] && failures+=($lane_failures)
else
  failed=$((failed + 1))
  failures+=("pcc4-lane")
  echo "ci: the pcc4 lane left no result"
fi

echo "ci: build folder holds $(du -s -B1G build/ | cut -f1) GB, $(df -P -k build | awk 'NR == 2 { print int($4 / 1048576) }') GB left free"
echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
