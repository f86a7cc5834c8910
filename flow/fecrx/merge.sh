#!/usr/bin/env bash
# fecrx GDS merge
set -euo pipefail

build=$1
stage=$2
lane_lef=$3
lane_gds=$4
platform=$FLOW_HOME/platforms/asap7

# Point the platform's KLayout technology at the LEFs of this layout.
echo "merge: technology for KLayout"
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$platform/lef/fakeram7_64x256.lef" "$lane_lef" \
  --reference-dir "$build" \
  --map-files $(ls "$platform"/*map 2>/dev/null || true)

# The kit ships no SRAM layout, so the SRAMs stay empty boxes. The partition
# is empty too until its own GDS exists.
inputs="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
export GDS_ALLOW_EMPTY='fakeram.*'
if [ -f "$lane_gds" ]; then
  inputs="$inputs $lane_gds"
  echo "merge: partition layout from $lane_gds"
else
  GDS_ALLOW_EMPTY='fakeram.*|fecrx_lane'
  echo "merge: no partition layout, fecrx_lane left as an empty box"
fi

echo "merge: writing $build/$stage.gds"
klayout -zz -rd design_name=fecrx -rd in_def="$build/$stage.def" -rd in_files="$inputs" \
  -rd seal_file="" -rd out_file="$build/$stage.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

# KLayout reads a DEF path with the extensions of its end points alone, so a
# short flush stub at the end of a joined path loses the half width that the
# database keeps beyond the point before it. On run signoff-3, whose ECO
# database held joined paths, 15 such ends failed sign-off's lvs item. Split
# those stubs into paths of their own.
"${PYTHON_EXE:-python3}" "$(dirname "$0")/../gds_paths.py" "$build/$stage.gds" fecrx
