#!/usr/bin/env bash
# Four-state check of the top level
#
# tools/xcheck.sh [SOURCE_ROOT] [OUT_DIR]
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
root=$(cd "${1:-$project}" && pwd)
out=${2:-$project/build/xcheck}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the design and bench files, then the models of the kit cells that the RTL instances
python3 - "$root/designs/ifu_top.json" > "$out/files.f" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))
EOF
ls "$root"/sim/models/*_ASAP7_*.sv "$root"/sim/cells/*_ASAP7_*.sv >> "$out/files.f"
missing=0
while read -r file; do
  [ -f "$root/$file" ] || [ -f "$file" ] || { echo "xcheck: $file is missing"; missing=1; }
done < "$out/files.f"
[ $missing -eq 0 ] || { echo "xcheck: FAIL, files are missing"; exit 1; }
echo "xcheck: $(wc -l < "$out/files.f") files from $root"

# Run the testbench's xcheck test in four states at the core clock period.
# After reset has acted it fails on an unknown control output or unknown
# data under a valid, which a two-state simulator cannot see.
status=0
(cd "$root" && poppy sim -f "$out/files.f" --top ifu_tb --threads 1 \
  +test=xcheck +period_ns=1.111 --seed 1) > "$out/xcheck.log" 2>&1 || status=$?
grep -E "control output unknown|unknown while|BENCH|error" "$out/xcheck.log" | head -20 || true

# Pass only on exit 0 with BENCH PASS as the last line and no failure before it
if [ $status -eq 0 ] && [ "$(tail -1 "$out/xcheck.log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/xcheck.log"; then
  echo "xcheck: PASS, no control output unknown after reset ($out/xcheck.log)"
else
  echo "xcheck: FAIL, simulator exit $status ($out/xcheck.log)"
  exit 1
fi
