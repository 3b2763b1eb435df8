#!/usr/bin/env bash
# Check for the tools that the checks use
#
# Every tool of the flow comes with the machine. apt-get brings back the
# open ones that Debian carries if a machine lacks them; the others cannot be
# installed from a registry, and their absence stops the run.
set -euo pipefail

need_apt=()
command -v klayout >/dev/null 2>&1 || need_apt+=(klayout)
command -v python3 >/dev/null 2>&1 || need_apt+=(python3)
if [ ${#need_apt[@]} -gt 0 ]; then
  echo "install: apt-get install ${need_apt[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${need_apt[@]}"
fi

missing=0
for tool in signoff openroad verilator yosys klayout python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "install: $tool is missing"
    missing=1
  fi
done
if ! python3 -c 'import tomllib' 2>/dev/null; then
  echo "install: python3 $(python3 -V 2>&1) cannot read TOML (3.11 or newer is needed)"
  missing=1
fi
bash tools/check_tools.sh || missing=1
[ $missing -eq 0 ]
echo "install: every tool found"
