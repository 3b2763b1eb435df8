#!/usr/bin/env bash
# Static IR drop of the top with the chip's bump array at several offsets
#
# Usage: scripts/ir_offsets.sh OUT_DIR LIMIT_PCT X0:Y0 [X0:Y0 ...]
# Each offset gets its own feed points and sign-off configuration, and a
# run of the power and IR checks on the routed top. The script prints each
# rail's drop and fails if any offset misses the limit or cannot be read.

set -u
out=$1
limit=$2
shift 2
mkdir -p "$out"
status=0

for offset in "$@"; do
  x0=${offset%%:*}
  y0=${offset##*:}
  dir=$out/${x0}_${y0}
  mkdir -p "$dir"
  echo "ir offsets: VDD pads at ($x0 + 50i, $y0 + 50j) um"

  # Write the feed points and a configuration that includes them
  tclsh scripts/bump_array.tcl "$x0" "$y0" "$dir/bumps.toml" || { status=1; continue; }
  sed "s|\"signoff/ifu_top_bumps.toml\"|\"$dir/bumps.toml\"|" signoff/ifu_top.toml > "$dir/ifu_top.toml"
  if ! grep -q "$dir/bumps.toml" "$dir/ifu_top.toml"; then
    echo "ir offsets: FAIL, signoff/ifu_top.toml does not include signoff/ifu_top_bumps.toml"
    exit 1
  fi

  # Run the power and IR checks on the routed top
  signoff run "$dir/ifu_top.toml" -D bank_views=build/ifu_bank/views --only power,ir -j 4 \
    --out "$dir/run" > "$dir/run.log" 2>&1
  tclsh scripts/ir_offsets_read.tcl "$limit" "$x0" "$y0" "$dir/run/report.json" || status=1
done

if [ $status -ne 0 ]; then
  echo "ir offsets: FAIL"
  exit 1
fi
echo "ir offsets: PASS, every offset within $limit%"
