#!/usr/bin/env bash
# Standard-cell power of the full, idle and partial workloads
#
# IDLE_LIMIT_PCT=15 PARTIAL_LIMIT_PCT=45 scripts/power_workloads.sh OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
gate_sim=${GATE_SIM:-tools/gate_sim.sh}

out=$1
idle_limit=${IDLE_LIMIT_PCT:?}
partial_limit=${PARTIAL_LIMIT_PCT:?}

# TOP_STAGE=placed takes the top's placed layout while its routing is
# pending. Its parasitics are then estimated from the placement, and it has
# no clock tree yet.
top_stage=${TOP_STAGE:-final}
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$SECONDS

fail() {
  echo "power workloads: FAIL, $*"
  exit 1
}

# Final layouts of both levels, copied so that a flow running beside this
# script cannot change them between simulation and analysis. LAYOUT_BUILD
# takes them from another build folder, such as a kept snapshot.
inputs=$out/inputs
mkdir -p "$inputs"
layouts=${LAYOUT_BUILD:-build}
bank_results=$layouts/ifu_bank/results/asap7/ifu_bank/base
top_results=$layouts/ifu_top/results/asap7/ifu_top/base
case $top_stage in
final)
  top_files="$top_results/6_final.v $top_results/6_final.def $top_results/6_final.spef"
  ;;
placed)
  top_files=$layouts/ifu_top/ifu_top_placed.def
  ;;
*)
  fail "TOP_STAGE is final or placed, not $top_stage"
  ;;
esac
for file in $bank_results/6_final.v $bank_results/6_final.def $bank_results/6_final.spef $layouts/ifu_bank/views/ifu_bank.lef \
    $layouts/ifu_bank/views/ifu_bank_typical.lib $layouts/ifu_bank/views/ifu_bank_slow.lib $top_files; do
  [ -s "$file" ] || fail "$file is missing"
  level=$([[ $file == *ifu_top* ]] && echo top || echo bank)
  cp "$file" "$inputs/${level}_$(basename "$file")"
  echo "power workloads: $file, sha256 $(sha256sum "$file" | cut -c1-16)"
done
bank_netlist=$inputs/bank_6_final.v

# For a trial, POWER_BANK_NETLIST is simulated in place of the partition's
# final netlist. It must keep the final netlist's net names.
if [ -n "${POWER_BANK_NETLIST:-}" ]; then
  cp "$POWER_BANK_NETLIST" "$bank_netlist" || fail "$POWER_BANK_NETLIST is missing"
  echo "power workloads: partition simulated from $POWER_BANK_NETLIST"
fi
bank_def=$inputs/bank_6_final.def
bank_spef=$inputs/bank_6_final.spef
bank_lef=$inputs/bank_ifu_bank.lef
if [ "$top_stage" = final ]; then
  top_netlist=$inputs/top_6_final.v
  top_def=$inputs/top_6_final.def
  top_spef=$inputs/top_6_final.spef
else
  top_netlist=$inputs/top_placed.v
  top_def=$inputs/top_ifu_top_placed.def
  top_spef=""
fi
echo "power workloads: partition final, top $top_stage"

# Write the placed top's netlist from its DEF
if [ "$top_stage" = placed ]; then
  platform=$FLOW_HOME/platforms/asap7
  openroad -no_splash -exit /dev/stdin > "$out/top_netlist.log" 2>&1 <<EOF || fail "no netlist from $top_def (see $out/top_netlist.log)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $bank_lef
read_def $top_def
write_verilog -remove_cells {TAPCELL*} $top_netlist
EOF
fi

# Netlists, macro models and the testbench in the harness
$gate_sim cells "$out/cells" || fail "no cell models"
{
  cat "$out/cells/cells.f"
  echo "$top_netlist"
  echo "$bank_netlist"
  for file in sim/models/sram_fault_pkg.sv sim/models/fakeram_256x128.sv sim/models/fakeregfile_32x46.sv \
      tb/ifu_ref_pkg.sv tb/ifu_stim_pkg.sv tb/ifu_tb.sv scripts/power_workloads.sv; do
    echo "$PWD/$file"
  done
} > "$out/files.f"

# Run each workload to its verdict, then again to the end of its power
# window with the activity counted from the window's start
saifs=()
for workload in workload idle partial; do
  echo "power workloads: $workload on the netlists"
  log=$out/$workload.log
  $gate_sim run "$out/files.f" ifu_tb "$log" +test=$workload +period_ns=1.111
  status=$?
  # The simulator can end the log with a summary of its warnings, such as
  # for the spare ties, whose cells and nets share their names
  [ $status -eq 0 ] && [ "$(grep -c '^BENCH PASS$' "$log")" -eq 1 ] && ! grep -q "BENCH FAIL" "$log" \
    || fail "$workload does not pass on the netlists (see $log)"
  window_start=$(sed -n "s/^FIGURE ${workload}_start_ns \([0-9]*\)$/\1/p" "$log")
  window_end=$(sed -n "s/^FIGURE ${workload}_end_ns \([0-9]*\)$/\1/p" "$log")
  [ -n "$window_start" ] && [ -n "$window_end" ] || fail "$log gives no power window"
  echo "power workloads: $workload passes, window $window_start to $window_end ns"

  saif=$out/$workload.saif
  log=$out/${workload}_activity.log
  $gate_sim run "$out/files.f" power_workloads "$log" \
    --activity "$saif" power_workloads.bench.dut $((window_start * 1000)) \
    +test=$workload +period_ns=1.111 +window_end_ps=$((window_end * 1000))
  status=$?
  [ $status -eq 0 ] && grep -q "^power harness: window closed" "$log" && ! grep -q "BENCH FAIL" "$log" \
    || fail "no activity for $workload (see $log)"
  saifs+=("$workload" "$saif" $(((window_end - window_start) * 1000)))
done

# Power of each partition instance and of the top's own cells, at the
# typical corner and at the slow corner of the specification's targets
banks=()
for bank in 0 1 2 3 4 5 6 7; do
  banks+=("u_bank$bank" "power_workloads/bench/dut/u_bank$bank")
done
macro_libs="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib"
macro_lefs="$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
for corner in typical slow; do
  echo "power workloads: partition at the $corner corner"
  POWER_LEVEL=bank POWER_CORNER=$corner POWER_OUT_DIR=$out POWER_SAIFS="${saifs[*]}" POWER_SCOPES="${banks[*]}" \
    POWER_DEF=$bank_def POWER_SPEF=$bank_spef POWER_SDC=constraints/ifu_bank/func.sdc \
    POWER_MACRO_LIBS="$macro_libs" POWER_MACRO_LEFS="$macro_lefs" \
    openroad -no_splash -threads 4 -exit scripts/power_workloads.tcl > "$out/power_bank_$corner.log" 2>&1 \
    || { grep "^power:" "$out/power_bank_$corner.log"; fail "partition power at $corner (see $out/power_bank_$corner.log)"; }
  grep "^power:" "$out/power_bank_$corner.log"

  echo "power workloads: top at the $corner corner"
  POWER_LEVEL=top POWER_CORNER=$corner POWER_OUT_DIR=$out POWER_SAIFS="${saifs[*]}" POWER_SCOPES="top power_workloads/bench/dut" \
    POWER_DEF=$top_def POWER_SPEF="$top_spef" POWER_SDC=constraints/ifu_top/func.sdc \
    POWER_MACRO_LIBS="$macro_libs $inputs/bank_ifu_bank_$corner.lib" POWER_MACRO_LEFS="$macro_lefs $bank_lef" \
    openroad -no_splash -threads 4 -exit scripts/power_workloads.tcl > "$out/power_top_$corner.log" 2>&1 \
    || { grep "^power:" "$out/power_top_$corner.log"; fail "top power at $corner (see $out/power_top_$corner.log)"; }
  grep "^power:" "$out/power_top_$corner.log"
done

# Add the levels, and hold idle and partial load to their shares of full load
cat "$out"/power_bank_*.tsv "$out"/power_top_*.tsv > "$out/power.tsv"
awk -F'\t' -v idle_limit="$idle_limit" -v partial_limit="$partial_limit" '
  {
    level = ($2 == "top") ? "top" : "partitions"
    power[$1, $3, level] += $4
    power[$1, $3, "block"] += $4
    rows++
  }
  END {
    if (rows != 2 * 3 * 9) {
      print "power workloads: FAIL, " rows " rows of power, 54 expected"
      exit 1
    }
    failed = 0
    printf "%-8s %-11s %10s %10s %10s %8s %8s\n", "corner", "level", "full mW", "idle mW", "partial mW", "idle", "partial"
    split("typical slow", corners, " ")
    split("partitions top block", levels, " ")
    for (c = 1; c <= 2; c++) {
      for (l = 1; l <= 3; l++) {
        corner = corners[c]
        level = levels[l]
        full = power["workload", corner, level]
        idle = power["idle", corner, level]
        partial = power["partial", corner, level]
        printf "%-8s %-11s %10.3f %10.3f %10.3f %7.1f%% %7.1f%%\n", corner, level, full, idle, partial, 100 * idle / full, 100 * partial / full
        if (level == "block" && (100 * idle / full > idle_limit || 100 * partial / full > partial_limit))
          failed = 1
      }
    }
    if (failed) {
      printf "power workloads: FAIL, idle above %s%% or partial load above %s%% of full load\n", idle_limit, partial_limit
      exit 1
    }
    printf "power workloads: PASS, idle at most %s%% and partial load at most %s%% of full load at both corners\n", idle_limit, partial_limit
  }' "$out/power.tsv" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}
echo "power workloads: $((SECONDS - start)) s, top $top_stage"
exit $status
