#!/usr/bin/env bash
# Gate-level simulation with poppy
#
#   tools/gate_sim.sh cells DIR
#       writes DIR/cells.f, the kit's cell models in RVT, LVT and SLVT for poppy
#   tools/gate_sim.sh run FILELIST TOP LOG [--activity SAIF SCOPE FROM_PS] [ARGS...]
#       runs TOP in four states without cell delays; ARGS are plusargs and
#       +define+ options. With --activity, poppy writes the toggle counts of
#       the nets under SCOPE (dotted path) from FROM_PS to the end of the run.
set -uo pipefail

case "${1:-}" in
cells)
  dir=$2
  kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$dir"

  # Take the kit's RVT models as they are, and make the LVT and SLVT ones
  # from them by name: the kit ships RVT models only, and the flavours share
  # their function
  : > "$dir/cells.f"
  for model in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
    name=$(basename "$model" .v)
    echo "$model" >> "$dir/cells.f"
    for flavour in L:LVT SL:SLVT; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour%%:*}/g" "$model" > "$dir/${name/_RVT_/_${flavour#*:}_}.v"
      echo "$dir/${name/_RVT_/_${flavour#*:}_}.v" >> "$dir/cells.f"
    done
  done
  echo "gate sim: $(xargs cat < "$dir/cells.f" | grep -c '^module') cell models listed in $dir/cells.f"
  ;;

run)
  filelist=$2
  top=$3
  log=$4
  shift 4
  activity=()
  if [ "${1:-}" = "--activity" ]; then
    activity=(--activity "$2" --activity-scope "$3" --activity-from "$4")
    shift 4
  fi
  poppy sim -f "$filelist" --top "$top" -nospecify --threads 2 --build-threads 2 \
    "${activity[@]}" "$@" > "$log" 2>&1
  ;;

*)
  echo "usage: tools/gate_sim.sh cells DIR | run FILELIST TOP LOG [--activity SAIF SCOPE FROM_PS] [ARGS...]" >&2
  exit 2
  ;;
esac
