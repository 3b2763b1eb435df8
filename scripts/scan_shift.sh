#!/usr/bin/env bash
# Scan shift through every chain of a level's final netlist
#
# scripts/scan_shift.sh bank|top OUT_DIR [NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."
gate_sim=${GATE_SIM:-tools/gate_sim.sh}

level=$1
out=$2
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$SECONDS

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# The level's netlist, or NETLIST in its place, and for the top the
# partition's below it. TOP_STAGE=placed takes the top's placed layout
# while its routing is pending.
bank_netlist=build/ifu_bank/results/asap7/ifu_bank/base/6_final.v
case $level in
bank)
  top_module=ifu_bank
  chains=4
  define=""
  netlist=${3:-$bank_netlist}
  netlists=("$netlist")
  ;;
top)
  top_module=ifu_top
  chains=16
  define=+define+SCAN_TOP
  if [ -n "${3:-}" ]; then
    netlist=$3
  elif [ "${TOP_STAGE:-final}" = placed ]; then
    netlist=$out/ifu_top_placed.v
    platform=$FLOW_HOME/platforms/asap7
    bank_lef=build/ifu_bank/views/ifu_bank.lef
    [ -s build/ifu_top/ifu_top_placed.def ] && [ -s $bank_lef ] || fail "no placed top or partition LEF"
    openroad -no_splash -exit /dev/stdin > "$out/top_netlist.log" 2>&1 <<EOF || fail "no netlist from the placed top (see $out/top_netlist.log)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $bank_lef
read_def build/ifu_top/ifu_top_placed.def
write_verilog -remove_cells {TAPCELL*} $netlist
EOF
  else
    netlist=build/ifu_top/results/asap7/ifu_top/base/6_final.v
  fi
  netlists=("$netlist" "$bank_netlist")
  ;;
*)
  fail "the level is bank or top, not $level"
  ;;
esac
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "$file is missing"
  echo "scan shift: netlist $file, sha256 $(sha256sum "$file" | cut -c1-16)"
done
echo "scan shift: $level, $chains chains"

# Trace the chains
SCAN_TOP_MODULE=$top_module SCAN_CHAINS=$chains SCAN_NETLISTS="${netlists[*]}" SCAN_PLUSARGS=$out/chains.args \
  openroad -no_splash -exit scripts/scan_shift.tcl > "$out/trace.log" 2>&1
status=$?
grep "^scan trace:" "$out/trace.log"
[ $status -eq 0 ] && [ -s "$out/chains.args" ] || fail "chain trace (see $out/trace.log)"

# Shift a pattern through every chain
$gate_sim cells "$out/cells" || fail "no cell models"
{
  cat "$out/cells/cells.f"
  realpath "${netlists[@]}"
  for file in sim/models/sram_fault_pkg.sv sim/models/fakeram_256x128.sv sim/models/fakeregfile_32x46.sv scripts/scan_shift.sv; do
    echo "$PWD/$file"
  done
} > "$out/files.f"
$gate_sim run "$out/files.f" scan_shift "$out/shift.log" $define $(cat "$out/chains.args")
status=$?
grep "^scan shift:" "$out/shift.log"
echo "scan shift: $level in $((SECONDS - start)) s"
[ $status -eq 0 ] && [ "$(grep -c '^SCAN SHIFT PASS$' "$out/shift.log")" -eq 1 ] || fail "the shift simulation (see $out/shift.log)"
echo "scan shift: PASS, $chains chains of $level"
