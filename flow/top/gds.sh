#!/usr/bin/env bash
set -euo pipefail

build=$1
views=$2
tile_gds=$3
platform=$FLOW_HOME/platforms/asap7
work=$build/gds
mkdir -p "$work"

# KLayout finds the LEFs relative to the DEF's folder. A technology file that lists them from anywhere else
# streams the GDS without its vias, with only a warning.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform/lef/fakeregfile_128x64.lef" "$views/ttf_tile.lef" \
  --reference-dir "$build"

# The fakeregfile has no layout. The tile's cells stay empty only when asked for, while the tile is unrouted.
allow_empty='fake.*'
inputs="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
inputs="$inputs $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
if [ -f "$tile_gds" ]; then
  inputs="$inputs $tile_gds"
elif [ "${TOP_GDS_WITHOUT_TILE:-0}" = 1 ]; then
  echo "gds.sh: $tile_gds is missing, the twelve tiles are left empty in $build/final.gds" >&2
  allow_empty='fake.*|ttf_tile'
else
  echo "gds.sh: $tile_gds is missing (TOP_GDS_WITHOUT_TILE=1 leaves the tiles empty)" >&2
  exit 1
fi

GDS_ALLOW_EMPTY=$allow_empty klayout -zz \
  -rd design_name=ttf_top \
  -rd in_def="$build/final.def" \
  -rd in_files="$inputs" \
  -rd seal_file="" \
  -rd out_file="$build/final.gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/logs/gds.log"

if grep -q '^\[ERROR\]' "$build/logs/gds.log"; then
  echo "gds.sh: the merge reported errors, see $build/logs/gds.log" >&2
  rm -f "$build/final.gds"
  exit 1
fi
