#!/bin/bash
# Four-state reset simulation in Icarus
set -euo pipefail

cd "$(dirname "$0")/.."
design=${FOURSTATE_DESIGN:-design.json}
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "compiling the RTL of $design and the four-state bench with Icarus"
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/fourstate/reset_x_tb.sv sim/*.sv $sources "$cells"

echo "running with the resets applied"
vvp -n "$out/reset_x.vvp" "$@" | tee "$out/reset_x.log"

# The run's own closing line decides
if ! grep -q '^[0-9]* passed, 0 failed$' "$out/reset_x.log"; then
  echo "four-state reset check failed"
  exit 1
fi
