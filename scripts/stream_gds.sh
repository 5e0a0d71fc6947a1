#!/bin/bash
# Stream the final DEF to GDS with the platform's layer map
set -euo pipefail

def=$1
gds=$2
work=$3
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:?PYTHON_EXE must name the Python that has the klayout module}
mkdir -p "$work"

# Build the technology file beside the DEF's folder
# KLayout reads the LEF paths relative to the DEF, so the file is generated for this DEF each time.
lefs=("$platform/lef/asap7_tech_1x_201209.lef")
for vt in L SL R; do
  lefs+=("$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
for macro in fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32; do
  lefs+=("$platform/lef/$macro.lef")
done
echo "stream_gds: technology file for $def"
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$(dirname "$def")"

# Merge the cell layouts
# The SRAM models have no layout, so their cells stay empty in the stream.
gds_files=""
for vt in L SL R; do
  gds_files+="$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds "
done
echo "stream_gds: merging into $gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
  -rd design_name=pdec \
  -rd in_def="$def" \
  -rd in_files="$gds_files" \
  -rd seal_file="" \
  -rd out_file="$gds" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$work/stream.log"

# Stop on any error or warning, other than the empty SRAM cells
# The platform's layout unit is 0.25 nm, so KLayout warns that the DEF's 1 nm unit differs. The conversion is exact.
problems=$(grep -E -i '^\[?(error|warning)' "$work/stream.log" \
  | grep -v -e 'Matches GDS_ALLOW_EMPTY' -e 'DEF UNITS does not match reader DBU' || true)
if [ -n "$problems" ]; then
  echo "$problems"
  echo "stream_gds: FAIL, the stream log has errors or warnings"
  exit 1
fi
test -s "$gds"
echo "stream_gds: wrote $gds"
