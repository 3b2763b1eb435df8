#!/usr/bin/env bash
# Every level from the checkout to GDS, then the sign-off runs and the project's own checks
#
# Each step prints its progress; the script goes on after a failed check so
# that one run reports every miss, and exits nonzero if any step failed.

set -u
cd "$(dirname "$0")/.."

failed=()

# Run one named step and note a failure
step() {
  local name=$1
  shift
  echo "=== signoff: $name"
  if ! "$@"; then
    echo "=== signoff: $name FAILED"
    failed+=("$name")
  fi
}

# Build the partition, its views, then the top
step "partition to GDS and views" make --no-print-directory bank-final bank-views
step "top to GDS" make --no-print-directory top-final

# The sign-off command on each level, the partition first since the top's levels check reads it
step "sign-off of the partition" signoff run signoff/ifu_bank.toml --record --out build/signoff/ifu_bank
step "sign-off of the top" \
  signoff run signoff/ifu_top.toml -D bank_views=build/ifu_bank/views --record --out build/signoff/ifu_top

# The project's own checks of targets that sign-off does not measure
step "partition clock, slew, utilization, Vt and gating" make --no-print-directory bank-measure
step "top clock insertion and skew" make --no-print-directory top-clock-tree
step "flat timing across the hierarchy" make --no-print-directory top-flat
step "four-state check" bash tools/xcheck.sh
step "scan shift through every chain" make --no-print-directory scan-shift
step "workload power" make --no-print-directory power-workloads
step "top IR drop at bump array offsets" make --no-print-directory ir-offsets
step "IR-drop sum of both levels" make --no-print-directory ir-sum
step "IR drop maps of both levels" make --no-print-directory ir-maps
step "SLVT share of every level" make --no-print-directory vt-share
step "flops behind clock gates at every level" make --no-print-directory gated-flops
step "spare cells and revision cells as placed" make --no-print-directory spare-check
step "floorplan and scan targets" make --no-print-directory check-floorplan
step "layout pictures and congestion maps" make --no-print-directory bank-final-picture top-final-picture \
  bank-spares-picture top-spares-picture congestion-maps

# Record the own checks' figures beside sign-off's record, for the release figures page
step "release figures of the own checks" python3 scripts/release_figures.py build

echo
for name in "${failed[@]}"; do
  echo "failed: $name"
done
echo "signoff: ${#failed[@]} steps failed"
[ ${#failed[@]} -eq 0 ]
