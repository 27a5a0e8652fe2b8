#!/bin/bash
# four-state simulation after reset (Icarus); extra arguments go to the simulation
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/four_state}
mkdir -p "$out"
iverilog -g2012 -o "$out/sim" -s four_state_tb \
  tests/four_state/four_state_tb.sv \
  $(python3 scripts/design_files.py rtl) \
  tests/four_state/cell_models.v \
  tests/models/sequential_cells.v \
  tests/models/fakeram7_256x32.v || exit 1
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "FOUR-STATE PASS" "$out/sim.log"
