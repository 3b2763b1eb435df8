#!/usr/bin/env bash
# Static IR drop of the top with the chip's bump array at several offsets
#
# Usage: scripts/ir_offsets.sh OUT_DIR LIMIT_PCT X0:Y0 [X0:Y0 ...]
# Each offset gets its own feed points and sign-off configuration, and a
# run of the power and IR checks on the routed top, two at a time. The
# script prints each rail's drop and fails if any offset misses the limit
# or its report cannot be read. Sign-off takes each partition's power from
# the partition's report beside the run's own folder, so the runs write to
# build/signoff, next to the partition's report of make signoff. Without
# it, the partitions count at 0 mW.

set -u
out=$1
limit=$2
shift 2
mkdir -p "$out"
status=0

# Run one offset: feed points, a configuration that includes them, and the
# power and IR checks on the routed top
run_offset() {
  local x0=$1 y0=$2 dir=$out/${1}_${2}
  mkdir -p "$dir"
  echo "ir offsets: VDD pads at ($x0 + 50i, $y0 + 50j) um"
  tclsh scripts/bump_array.tcl "$x0" "$y0" "$dir/bumps.toml" > "$dir/bumps.log" || return 1
  sed "s|\"signoff/ifu_top_bumps.toml\"|\"$dir/bumps.toml\"|" signoff/ifu_top.toml > "$dir/ifu_top.toml"
  if ! grep -q "$dir/bumps.toml" "$dir/ifu_top.toml"; then
    echo "ir offsets: FAIL, signoff/ifu_top.toml does not include signoff/ifu_top_bumps.toml"
    return 1
  fi
  signoff run "$dir/ifu_top.toml" -D bank_views=build/ifu_bank/views --only power,ir -j 4 \
    --out "build/signoff/ir_${x0}_${y0}" > "$dir/run.log" 2>&1
  return 0
}

# Run two offsets at a time, then read every report
jobs=0
for offset in "$@"; do
  run_offset "${offset%%:*}" "${offset##*:}" &
  jobs=$((jobs + 1))
  if [ $jobs -eq 2 ]; then
    wait
    jobs=0
  fi
done
wait
for offset in "$@"; do
  x0=${offset%%:*}
  y0=${offset##*:}
  tclsh scripts/ir_offsets_read.tcl "$limit" "$x0" "$y0" "build/signoff/ir_${x0}_${y0}/report.json" || status=1
done

if [ $status -ne 0 ]; then
  echo "ir offsets: FAIL"
  exit 1
fi
echo "ir offsets: PASS, every offset within $limit%"
