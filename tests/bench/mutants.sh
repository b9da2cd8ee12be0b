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

if [ $failed -ne 0 ]; then
  echo "MUTANTS FAIL"
  exit 1
fi
echo "MUTANTS PASS"
