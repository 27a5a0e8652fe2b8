#!/bin/bash
set -euo pipefail

platform=$FLOW_HOME/platforms/asap7
mkdir -p "$BUILD/klayout"

# technology with the kit's views, their paths counted from the DEF's folder
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$BUILD/klayout/asap7.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram7_256x32.lef" \
  --reference-dir "$BUILD"

# the memory has no layout in the kit, so its cell stays empty
GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz \
  -rd design_name=dpd_observer \
  -rd in_def="$BUILD/6_final.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= \
  -rd out_file="$BUILD/6_final.gds" \
  -rd tech_file="$BUILD/klayout/asap7.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"
