#!/usr/bin/env bash
# Landing checks
#
# Each step prints its own progress; the last line counts the steps that
# passed and failed, and the script exits nonzero when any failed.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off verdicts: only PASS, PARTIAL (for --only and --early) or OPEN count
verdict_ok() {
  local log=$1
  tail -1 "$log" | grep -qE 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
  local log=$1
  shift
  mkdir -p build/ci
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -25 "$log"
  [ $status -eq 0 ] && verdict_ok "$log"
}

mkdir -p build/ci

step "function checks of the top (lock, design, bench, mutants)" \
  signoff_step build/ci/top_function.log signoff/ifu_top.toml --only lock,design,bench,mutants --out build/ci/top_function
step "function checks of the partition (lock, design)" \
  signoff_step build/ci/bank_function.log signoff/ifu_bank.toml --only lock,design --out build/ci/bank_function
step "partition flow through global placement" \
  make --no-print-directory bank-place bank-place-report
step "partition netlist equal to the RTL" \
  make --no-print-directory bank-equiv
step "early sign-off of the partition" \
  signoff_step build/ci/bank_early.log signoff/ifu_bank.toml --early build/ifu_bank/ifu_bank_placed.def --out build/ci/bank_early
step "early sign-off of the top" \
  make --no-print-directory top-early-ci
step "floorplan and scan targets" \
  make --no-print-directory check-floorplan

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
