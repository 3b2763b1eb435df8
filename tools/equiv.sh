#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
#
# tools/equiv.sh SIGNOFF_CONFIG SYNTH_NETLIST PLACED_NETLIST HINTS_DIR WORK_DIR RESET_CYCLES MACRO_LIBS
set -euo pipefail

config=$1
synth_netlist=$2
placed_netlist=$3
hints=$4
work=$5
reset_cycles=$6
macro_libs=$7

# Read the design, its clocks and reset, and the scan ports that the layout adds
read -r design top clocks reset_port reset_level holds scan_outputs < <(python3 - "$config" <<'EOF'
import json, sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
design = json.load(open(config["design"]))
clocks = ",".join(clock["port"] for clock in design["clocks"])
reset = design["reset"]
level = 1 if reset["active"] == "high" else 0
holds = ",".join(f"{name}={value}" for entry in config.get("inserted", [])
                 for name, value in entry.get("hold", {}).items())
outputs = ",".join(port.rstrip("*") for entry in config.get("inserted", [])
                   for port in entry.get("ports", []) if "out" in port)
print(config["design"], design["top"], clocks, reset["port"], level, holds or "-", outputs or "-")
EOF
)
[ -n "${top:-}" ] || { echo "equiv: FAIL, $config names no design"; exit 1; }
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "equiv: $top, clocks $clocks, reset $reset_port=$reset_level for $reset_cycles cycles, held $holds, scan outputs $scan_outputs"

# Standard cells at the slow corner in the flow's Vt flavours, then the macros
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in ${ASAP7_USE_VT:-RVT}; do
  for group in INVBUF SIMPLE AO OA; do
    date=211120
    [ $group = INVBUF ] && date=220122
    libs+=("$lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib.gz")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for lib in $macro_libs; do
  libs+=("$lib")
done
for file in "${libs[@]}" "$synth_netlist" "$placed_netlist" "$hints/hints.lec"; do
  [ -f "$file" ] || { echo "equiv: FAIL, $file is missing"; exit 1; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json
mkdir -p "$work/in"
cp -r "$hints" "$work/in/hints"

# Write the reference without the scan outputs
remove_ports=()
if [ "$scan_outputs" != - ]; then
  for port in ${scan_outputs//,/ }; do
    remove_ports+=(--remove-port "$port")
  done
fi
echo "equiv: reference from ${#sources[@]} files"
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${remove_ports[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }
echo "equiv: reference findings: $(cut -d' ' -f1 "$work/in/findings.txt" | sort | uniq -c | tr -s ' \n' ' ')"

# Copy both netlists without the scan outputs, which become inner wires
strip_ports() {
  python3 - "$1" "$2" "$top" "$scan_outputs" <<'EOF'
import re, sys
source, target, top, ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text).start()
end = text.index(";", start)
header = text[start:end]
for port in ([] if ports == "-" else ports.split(",")):
    header, removed = re.subn(r"\s*,\s*" + port + r"\b|\b" + port + r"\s*,\s*", "", header, count=1)
    body, declared = re.subn(r"\boutput(\s+(\[[^]]*\]\s*)?)" + port + r"\s*;", r"wire\1" + port + ";", text[end:], count=1)
    if not removed or not declared:
        sys.exit(f"equiv: {port} is not an output of {top} in {source}")
    text = text[:end] + body
text = text[:start] + header + text[end:]
open(target, "w").write(text)
EOF
}
strip_ports "$synth_netlist" "$work/in/synth.v"
strip_ports "$placed_netlist" "$work/in/placed.v"

# Take the unused spare cells (spare_*) out of the placed copy: a spare
# whose outputs drive nothing, then a spare tie left without loads. A spare
# that drives logic stays in and is proved with the rest.
python3 - "$work/in/placed.v" "${libs[@]}" <<'EOF' || { echo "equiv: FAIL, the spare cells could not be taken out"; exit 1; }
import gzip, re, sys
path, libs = sys.argv[1], sys.argv[2:]
text = open(path).read()
pattern = re.compile(r"^[ \t]*(\w+)[ \t]+(spare_\d+_\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
masters = {match.group(1) for match in pattern.finditer(text)}

# Output pins of the spares' masters, from the libraries
outputs = {}
for lib in libs:
    cell = pin = None
    for line in (gzip.open if lib.endswith(".gz") else open)(lib, "rt"):
        if found := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell = found.group(1)
        elif found := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
            pin = found.group(1)
        elif cell in masters and (found := re.match(r"\s*direction\s*:\s*\"?(\w+)", line)):
            outputs.setdefault(cell, set())
            if found.group(1) == "output":
                outputs[cell].add(pin)
missing = masters - outputs.keys()
if missing:
    sys.exit(f"equiv: no output pins for {sorted(missing)} in the libraries")

# A net is used when it appears outside its declaration and the spare's
# own statement (a tie cell bears the name of its net)
def tokens(body):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*", body)
removed = 0
while True:
    body = re.sub(r"^\s*wire\s[^;]*;", "", text, flags=re.M)
    counts = {}
    for token in tokens(body):
        counts[token] = counts.get(token, 0) + 1
    unused = []
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        nets = [pins[pin] for pin in outputs[match.group(1)] if pins.get(pin)]
        own = tokens(match.group(0))
        if all(counts.get(tokens(net)[0], 0) <= own.count(tokens(net)[0]) for net in nets):
            unused.append(match)
    if not unused:
        break
    freed = set()
    for match in reversed(unused):
        freed.update(tokens(match.group(3)))
        text = text[:match.start()] + text[match.end():]
    # Drop the declarations of the spares' nets that nothing uses now
    left = set(tokens(re.sub(r"^\s*wire\s[^;]*;", "", text, flags=re.M)))
    for net in freed - left:
        text = re.sub(r"^[ \t]*wire[ \t]+" + re.escape(net) + r"[ \t]*;[ \t]*\n", "", text, flags=re.M)
    removed += len(unused)
kept = [match.group(2) for match in pattern.finditer(text)]
open(path, "w").write(text)
print(f"equiv: {removed} unused spare cells taken out of the placed netlist, {len(kept)} kept"
      + (f" as they drive logic: {' '.join(kept[:8])}" if kept else ""))
EOF

# Write one job: inputs, libraries, clocks, reset, held inputs and budget
quoted() {
  local list=""
  for item in "$@"; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}
write_job() {
  local job=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "reset: {$reset_port: $reset_level}"
    echo "reset_cycles: $reset_cycles"
    # The request queue's read mux reads entries 24 to 31 of a 24-entry
    # array as x in the RTL, and its count wraps at 23, so those reads never
    # happen. With golden_x free no relation between the registers was found
    # in 900 s; with dont_care the job closes in seconds.
    echo "golden_x: dont_care"
    echo "clock: $(quoted ${clocks//,/ })"
    if [ "$holds" != - ]; then
      echo "constants: {$(echo "$holds" | sed 's/=/: /g; s/,/, /g')}"
    fi
    echo "clock_gates: as_enables"
    echo "budget_wall_s: 900"
    echo "threads: 4"
    echo "report_json: '${job%.yaml}.json'"
    echo "log_file: '${job%.yaml}.log'"
    printf '%s\n' "$@"
  } > "$work/$job"
}

# Prove the chain RTL = synthesized = placed in two jobs. A direct job from
# the RTL to the placed netlist found no relation between the registers
# once the scan flops, lockup latches and buffered scan enable were in,
# while each half closes in seconds. Both run in mode replace from the same
# reset, so their claims compose.

# RTL against the synthesized netlist, with the synthesis hints. With
# several clocks the control rule is off, and crossings are then unchecked.
rtl_extra=("coarse_cells: true" "hints: ['in/hints']")
[[ $clocks == *,* ]] && rtl_extra+=("control_rule: off")
write_job rtl_synth.yaml "['in/ref.v', 'in/ref.v.boxes']" "['in/synth.v', 'in/ref.v.boxes']" "${rtl_extra[@]}"

# Synthesized against the placed netlist. The lockup latches of the scan
# chains have no partner and sit on gated clock branches, which the control
# rule refuses, so it is off: glitches on clocks and resets are left to the
# first job, which has no such latches.
write_job synth_placed.yaml "['in/synth.v']" "['in/placed.v']" "control_rule: off"

# Run both; only exit 0 is a proof, and 2 (no answer) can hide a real fault
status=0
for job in rtl_synth synth_placed; do
  echo "equiv: $job"
  start=$SECONDS
  if (cd "$work" && eqcheck --config $job.yaml > $job.out 2>&1); then
    result=0
  else
    result=$?
  fi
  grep -h "Verdict:" "$work/$job.out" | sed 's/^.*\] //' | cut -c1-400
  echo "equiv: $job exit $result in $((SECONDS - start)) s"
  [ $result -eq 0 ] || status=1
done
if [ $status -eq 0 ]; then
  echo "equiv: PASS, the placed netlist of $top equals its RTL"
else
  echo "equiv: FAIL, see $work"
fi
exit $status
