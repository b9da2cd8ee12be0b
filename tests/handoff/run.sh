#!/usr/bin/env bash
# Bad inputs that the hand-off read-back and manifest must reject
#
# Each case copies a file of the current hand-off, spoils it in one way and
# runs the check on the copy, which must fail with the expected line. The
# cases are made from the build at run time: make handoff must have run.
# Usage: tests/handoff/run.sh HANDOFF_DIR DEF SIGNOFF_REPORT LAYOUT_TOOL TIMER
# with PLATFORM_DIR and CELL_LIBS_slow (the slow corner's Liberty files) set,
# and HANDOFF_MISSES and HANDOFF_STEPS where a level has its own, and
# HANDOFF_SCAN_TABLE the scan check's table of the layout
set -u
handoff=$1 def=$2 report=$3 layout_tool=$4 timer=$5
misses=${HANDOFF_MISSES:-tests/handoff/view_misses.txt}
steps=${HANDOFF_STEPS:-tools/handoff_steps.txt}
work=$handoff/work/bad
rm -rf "$work"
mkdir -p "$work/readback"
failed=0

# expect NAME PATTERN COMMAND...: the command must exit 1 and print PATTERN
expect() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ $status -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "handoff bad input $name: rejected as expected ($pattern)"
    else
        echo "handoff bad input $name: NOT rejected (exit $status), see $work/$name.log"
        failed=1
    fi
}

for file in "$handoff/readback.txt" "$handoff/pcc.lef" "$handoff/pcc.v" "$handoff/pcc_func_slow.sdc" "$handoff/pcc_slow.spef" \
        "$handoff/work/pcc_top.v" "$def" "$report"; do
    test -s "$file" || { echo "handoff bad input: no $file, run make handoff first; FAIL"; exit 1; }
done

# 1. A view that reads a port path 0.05 ns better than flat timing
cp "$handoff"/work/readback/*.log "$work/readback/"
python3 - "$work/readback/view_func_slow.log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
line = re.compile(r"^(read-back view func slow: port setup +input +haddr\[\*\] +slack +)(-?[0-9.]+)", re.M)
if not line.search(text):
    sys.exit("no haddr setup line in " + sys.argv[1])
text = line.sub(lambda found: found.group(1) + f"{float(found.group(2)) + 0.05:9.4f}".strip(), text, count=1)
open(sys.argv[1], "w").write(text)
PY
expect optimistic-view "outside the tolerance" \
    python3 scripts/handoff_readback.py --work "$work/readback" --handoff "$handoff" --signoff "$report" \
        --misses "$misses"

# 2. A flat read-back that left a register's output without parasitics
cp "$handoff"/work/readback/*.log "$work/readback/"
python3 - "$work/readback/flat_shift_fast.log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
line = re.compile(r"^Found (\d+) unannotated drivers\.\n", re.M)
if not line.search(text):
    sys.exit("no unannotated drivers line in " + sys.argv[1])
text = line.sub(lambda found: f"Found {int(found.group(1)) + 1} unannotated drivers.\n u_clkgen/phase_west$_DFF_PN0_/Q\n",
                text, count=1)
open(sys.argv[1], "w").write(text)
PY
expect unannotated "flat shift fast: [0-9]* unannotated drivers$" \
    python3 scripts/handoff_readback.py --work "$work/readback" --handoff "$handoff" --signoff "$report" \
        --misses "$misses"

# 3. An abstract that lost a pin
awk '/^  PIN hsel$/ {skip = 1} !skip {print} /^  END hsel$/ {skip = 0}' "$handoff/pcc.lef" > "$work/pcc.lef"
expect lost-pin "signal pins for" env PCC_TECH_LEF="$PLATFORM_DIR/lef/sg13g2_tech.lef" \
    PCC_CELL_LEF="$PLATFORM_DIR/lef/sg13g2_stdcell.lef" PCC_VIEW_LEF="$work/pcc.lef" \
    PCC_CELL_LIB="$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" PCC_VIEW_LIB="$handoff/pcc_func_slow.lib" \
    PCC_WRAPPER="$handoff/work/pcc_top.v" PCC_MODE=func PCC_CORNER=slow PCC_SDC="$handoff/pcc_func_slow.sdc" \
    PCC_DIE="$(awk '/^DIEAREA/ {print ($7 - $3) / 1000, ($8 - $4) / 1000; exit}' "$def")" \
    PCC_PORT_BITS=$(sed -n 's/.* \([0-9]*\) bits,.*/\1/p' "$handoff/work/pcc_top.v.log") \
    "$layout_tool" -threads 4 -exit scripts/readback_view.tcl

# 4. A sign-off run of another layout
python3 - "$report" "$work/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for path in report["inputs"]:
    if path.endswith(".def"):
        report["inputs"][path] = "0" * 64
json.dump(report, open(sys.argv[2], "w"))
PY
expect other-layout "judged another layout" python3 scripts/handoff_manifest.py --handoff "$handoff" --def "$def" \
    --gds "$handoff/pcc.gds" --signoff "$work/report.json" --steps "$steps" --layout-tool "$layout_tool" --timer sta

# 5. A hand-off SDC whose AHB input budget is 0.05 ns over its source's
cp "$handoff"/work/readback/*.log "$work/readback/"
python3 - "$handoff/pcc_func_slow.sdc" "$work/pcc_func_slow.sdc" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
line = re.compile(r"^(set_input_delay -clock hclk \S* *-max )(-?[0-9.]+)( \$ahb_inputs)$", re.M)
text = line.sub(lambda found: found.group(1) + f"{float(found.group(2)) + 0.05:.4f}" + found.group(3), text, count=1)
open(sys.argv[2], "w").write(text)
PY
if cmp -s "$handoff/pcc_func_slow.sdc" "$work/pcc_func_slow.sdc"; then
    echo "handoff bad input sdc-budget: no AHB input budget to spoil in $handoff/pcc_func_slow.sdc"
    failed=1
else
    echo "handoff bad input sdc-budget: timing the block flat with the spoiled SDC"
    env PCC_NAME=flat PCC_MODE=func PCC_CORNER=slow PCC_LIBS="$CELL_LIBS_slow" PCC_NETLIST="$handoff/pcc.v" \
        PCC_SPEF="$handoff/pcc_slow.spef" PCC_SDC="$work/pcc_func_slow.sdc" \
        "$timer" -no_init -exit scripts/readback_flat.tcl > "$work/readback/flat_func_slow.log" 2>&1
    expect sdc-budget "from the source constraints" \
        python3 scripts/handoff_readback.py --work "$work/readback" --handoff "$handoff" --signoff "$report" \
        --misses "$misses"
fi

# 6. The abstract of the other level, where the make target names one
if [ -n "${HANDOFF_OTHER_LEF:-}" ]; then
    if [ ! -s "$HANDOFF_OTHER_LEF" ]; then
        echo "handoff bad input other-level: no $HANDOFF_OTHER_LEF, run its hand-off first"
        failed=1
    else
        expect other-level "the layout's die is" env PCC_TECH_LEF="$PLATFORM_DIR/lef/sg13g2_tech.lef" \
            PCC_CELL_LEF="$PLATFORM_DIR/lef/sg13g2_stdcell.lef" PCC_VIEW_LEF="$HANDOFF_OTHER_LEF" \
            PCC_CELL_LIB="$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" PCC_VIEW_LIB="$handoff/pcc_func_slow.lib" \
            PCC_WRAPPER="$handoff/work/pcc_top.v" PCC_MODE=func PCC_CORNER=slow PCC_SDC="$handoff/pcc_func_slow.sdc" \
            PCC_DIE="$(awk '/^DIEAREA/ {print ($7 - $3) / 1000, ($8 - $4) / 1000; exit}' "$def")" \
            PCC_PORT_BITS=$(sed -n 's/.* \([0-9]*\) bits,.*/\1/p' "$handoff/work/pcc_top.v.log") \
            "$layout_tool" -threads 4 -exit scripts/readback_view.tcl
    fi
fi

# 7. A scan check that shifted chain 5 one flop longer than the netlist's
scan_table=${HANDOFF_SCAN_TABLE:-build/checks/scan/chains.txt}
if [ ! -s "$scan_table" ] || [ ! -s "$handoff/work/scan_clocks_func.txt" ] || [ ! -s "$handoff/work/scan_clocks_shift.txt" ]; then
    echo "handoff bad input scan-length: no $scan_table or clocks of the hand-off's scan description"
    failed=1
else
    awk '$1 == 5 {$2 = $2 + 1} {print}' "$scan_table" > "$work/chains.txt"
    expect scan-length "the scan check shifted" python3 scripts/scan_chains.py "$handoff/pcc.v" \
        --describe "$work/pcc_scan_chains.txt" --func-clocks "$handoff/work/scan_clocks_func.txt" \
        --shift-clocks "$handoff/work/scan_clocks_shift.txt" --checked "$work/chains.txt"
fi

if [ $failed -ne 0 ]; then echo "handoff bad inputs: FAIL"; exit 1; fi
echo "handoff bad inputs: all rejected"
