#!/bin/bash
# four-state simulation after reset (Icarus); extra arguments go to the simulation
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/four_state}
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -o "$out/sim" -s four_state_tb \
  tests/four_state/four_state_tb.sv \
  $(python3 scripts/design_files.py rtl) \
  $FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v || exit 1
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "FOUR-STATE PASS" "$out/sim.log"
