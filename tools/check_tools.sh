#!/usr/bin/env bash
# Check that synthesis, the router, the simulator and equivalence are installed
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tools: $tool $("$tool" --version 2>&1 | head -1)"
  else
    echo "tools: $tool is missing"
    missing=1
  fi
done
exit $missing
