#!/usr/bin/env bash
# Mutants against the extra bench
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/extra-bench/mutants
cases=tests/cases/mutants

# Mutant name and the sizes at which it must be caught
# The last two break the rules of the ran_start and taken runs on purpose,
# which shows that those checks can fail.
mutants=(
  "lead_in_reset:8 4"
  "gain_before_start:4"
  "finger1_dropped:4"
)

# Mutants that no legal port stimulus can show, run to see that they still pass
# Every finger state that ran gates is zero until the copy instant that sets
# ran, and unit 0's ready bits never need clearing at the prompt tap.
equivalent=(
  "ran_every_cycle:8 4"
  "taken_unit0:4"
)

mkdir -p "$build"
failed=0

# Check the unmutated design at both sizes
echo "== unmutated design"
if tests/bench/run.sh --rtl rtl --fingers "8 4" > "$build/unmutated.log" 2>&1; then
  grep -E "^(PASS|FAIL)" "$build/unmutated.log" | sed 's/^/    /'
  echo "PASS unmutated design passes every run"
else
  grep -E "^(PASS|FAIL|    BENCH)" "$build/unmutated.log" | sed 's/^/    /'
  echo "FAIL unmutated design, see $build/unmutated.log"
  failed=1
fi

# Run each mutant where it survives the released bench
for entry in "${mutants[@]}" "${equivalent[@]}"; do
  name=${entry%%:*}
  expect=caught
  case " ${equivalent[*]} " in
    *" $entry "*) expect=survives ;;
  esac
  sizes=${entry#*:}
  copy=$build/$name/rtl
  echo "== mutant $name at FINGERS $sizes"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy"/
  if ! patch -s -d "$copy" -p1 < "$cases/$name.patch"; then
    echo "FAIL mutant $name: the patch does not apply"
    failed=1
    continue
  fi
  if diff -q -r rtl "$copy" > /dev/null; then
    echo "FAIL mutant $name: the patch changed nothing"
    failed=1
    continue
  fi
  log=$build/$name.log
  tests/bench/run.sh --rtl "$copy" --build "$build/$name/bench" --fingers "$sizes" > "$log" 2>&1
  status=$?
  grep -E "^(PASS|FAIL)" "$log" | sed 's/^/    /'
  if grep -q "^EXTRA BENCH PASS" "$log" && [ $status -eq 0 ]; then
    if [ "$expect" = survives ]; then
      echo "survives mutant $name: every run passes, listed as argued equivalent"
    else
      echo "NOT CAUGHT mutant $name: every run passes"
      failed=1
    fi
  elif grep -q "build, see" "$log" || ! grep -q "^FAIL FINGERS .* +test=" "$log"; then
    echo "FAIL mutant $name: no run was made, see $log"
    failed=1
  else
    echo "caught mutant $name: $(grep -c "^FAIL FINGERS .* +test=" "$log") runs fail"
  fi
done

# Compare the despreader bank with a mutated copy on random far settings
# The taken mutant must give the same results in every cycle, and a copy
# that never clears finger 0's ready bit must not.
compare_bank() {
  local name=$1 expect=$2 fingers=$3
  local out=$build/compare/$name/fingers_$fingers
  rm -rf "$out"
  mkdir -p "$out/patched"
  cp rtl/pcc_despreader_bank.sv "$out/patched/"
  if ! patch -s -d "$out/patched" -p1 < "$cases/$name.patch"; then
    echo "FAIL bank compare $name: the patch does not apply"
    failed=1
    return
  fi
  sed 's/^module pcc_despreader_bank /module pcc_despreader_bank_mutant /' "$out/patched/pcc_despreader_bank.sv" > "$out/mutant.sv"
  if ! grep -q '^module pcc_despreader_bank_mutant ' "$out/mutant.sv"; then
    echo "FAIL bank compare $name: no module to rename"
    failed=1
    return
  fi
  if ! verilator --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module bank_compare_tb \
      -GFINGERS="$fingers" -Mdir "$out/obj" -o bank_compare_tb rtl/pcc_despreader_unit.sv rtl/pcc_despreader_bank.sv \
      "$out/mutant.sv" tests/bench/bank_compare_tb.sv > "$out/build.log" 2>&1; then
    echo "FAIL bank compare $name at FINGERS $fingers: build, see $out/build.log"
    failed=1
    return
  fi
  local seed total=0 differing=0 line
  for seed in 1 2 3; do
    line=$("$out/obj/bank_compare_tb" +seed=$seed +windows=1000 | grep '^bank compare:')
    echo "    $line"
    if [ -z "$line" ]; then
      echo "FAIL bank compare $name: seed $seed gave no summary"
      failed=1
      return
    fi
    total=$((total + $(echo "$line" | sed 's/.* \([0-9]*\) results.*/\1/')))
    differing=$((differing + $(echo "$line" | sed 's/.* \([0-9]*\) differences/\1/')))
  done
  if [ "$total" -lt 10000 ]; then
    echo "FAIL bank compare $name at FINGERS $fingers: only $total results"
    failed=1
  elif [ "$expect" = same ] && [ "$differing" -ne 0 ]; then
    echo "FAIL bank compare $name at FINGERS $fingers: $differing cycles differ"
    failed=1
  elif [ "$expect" = different ] && [ "$differing" -eq 0 ]; then
    echo "FAIL bank compare $name at FINGERS $fingers: no cycle differs"
    failed=1
  else
    echo "bank compare $name at FINGERS $fingers: $total results, $differing cycles differ, as expected"
  fi
}

echo "== despreader bank against its mutated copies"
for fingers in 4 8; do
  compare_bank taken_unit0 same "$fingers"
  compare_bank taken_never_finger0 different "$fingers"
done

if [ $failed -ne 0 ]; then
  echo "MUTANTS FAIL"
  exit 1
fi
echo "MUTANTS PASS"
