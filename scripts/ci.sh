#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and count it. The time limit, in minutes, makes a
# step that hangs fail rather than hold the run.
step() {
  local name=$1 limit=$2
  shift 2
  echo "=== ci: $name"
  local start=$SECONDS
  local status=0
  timeout --kill-after=60 $((limit * 60)) "$@" || status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    [ $status -eq 124 ] && echo "=== ci: $name ran past its limit of $limit min"
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run sign-off into a log; only PASS, PARTIAL (for --only and --early) or
# OPEN on the last line counts, with exit 0
signoff_step() {
  local log=$1
  shift
  local status=0
  signoff run "$@" > "$log" 2>&1 || status=$?
  tail -25 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'
}
export -f signoff_step

step "function checks of the top (lock, design, bench, coverage, mutants)" 60 \
  bash -c 'signoff_step "$@"' _ build/ci/top_function.log signoff/ifu_top.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/top_function
step "function checks of the partition (lock, design, bench, coverage, mutants)" 20 \
  bash -c 'signoff_step "$@"' _ build/ci/bank_function.log signoff/ifu_bank.toml \
  --only lock,design,bench,coverage,mutants --out build/ci/bank_function
step "four-state check: no control output unknown after reset" 10 \
  bash tools/xcheck.sh
step "partition flow through global placement" 30 \
  make --no-print-directory bank-place bank-place-report
step "partition netlist equal to the RTL" 20 \
  make --no-print-directory bank-equiv
step "early sign-off of the partition" 20 \
  bash -c 'signoff_step "$@"' _ build/ci/bank_early.log signoff/ifu_bank.toml \
  --early build/ifu_bank/ifu_bank_placed.def --out build/ci/bank_early
step "early sign-off of the top" 40 \
  make --no-print-directory top-early-ci
step "floorplan and scan targets" 30 \
  make --no-print-directory check-floorplan

echo
echo "ci: $((SECONDS / 60)) min $((SECONDS % 60)) s in all"
for name in "${failures[@]}"; do
  echo "failed: $name"
done
# Count the steps on the last line
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
