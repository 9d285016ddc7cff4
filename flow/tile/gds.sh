#!/usr/bin/env bash
set -euo pipefail

def=$1
gds=$2
design=$(basename "$def" .def)
design=${DESIGN_NAME:-$design}
platform=$FLOW_HOME/platforms/asap7
run_dir=$(dirname "$def")/gds
mkdir -p "$run_dir"

# TECHNOLOGY FILE
# KLayout reads the .lyt's LEF paths relative to the DEF's folder. A LEF that it can't find costs the GDS its
# vias with only a warning, so the copy is written for that folder and the result is checked below.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
gds_files=()
for vt in L R SL; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
  gds_files+=("$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds")
done
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$run_dir/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$(dirname "$def")"

# STREAM
# KLayout's DEF reader warns that the DEF's 1 nm unit differs from the .lyt's 0.25 nm, as on every ASAP7 stream
# of the platform. That warning is expected; any other stops the stage.
partial=${gds%.gds}.partial.gds
rm -f "$partial"
klayout -zz \
  -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${gds_files[*]}" \
  -rd seal_file= \
  -rd out_file="$partial" \
  -rd tech_file="$run_dir/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$run_dir/stream.log"
if grep -i "error\|warning" "$run_dir/stream.log" | grep -q -v "DEF UNITS does not match reader DBU"; then
  echo "gds.sh: KLayout reported errors or warnings, see $run_dir/stream.log" >&2
  exit 1
fi

# CHECK
"$PYTHON_EXE" flow/tile/gds_check.py "$partial" "$design" "$def"
mv "$partial" "$gds"
