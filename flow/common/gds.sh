#!/usr/bin/env bash
# GDS merge
#
# Usage: gds.sh DESIGN DEF GDS "MORE_GDS"
# The routed DEF is streamed with the cells' layouts and those of any hardened block. The block
# macros have an abstract only, so their cells may stay empty.
set -euo pipefail

design=$1
def=$2
out=$3
more=$4
platform=$FLOW_HOME/platforms/asap7
work=$(dirname "$out")/gds_work
mkdir -p "$work"

# Point the technology file at the LEFs by absolute path
# The stock file names them relative to the DEF's folder, and a stream from elsewhere then loses
# its vias with a warning only.
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for flavour in R L; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram_256x64.lef"
for extra in ${EXTRA_LEFS:-}; do
  lefs="$lefs $(realpath "$extra")"
done
lef_tags=""
for lef in $lefs; do
  lef_tags="$lef_tags<lef-files>$lef</lef-files>"
done
sed "s,<lef-files>.*</lef-files>,$lef_tags,g" "$platform/KLayout/asap7.lyt" > "$work/asap7.lyt"

# Merge
cells="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $more"
echo "Streaming $def with $cells"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$(realpath "$def")" \
  -rd in_files="$cells" -rd seal_file="" -rd out_file="$(realpath -m "$out")" \
  -rd tech_file="$work/asap7.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"
test -s "$out"

# Clear the dates
# The stream writes the time of the run into the library and each structure, so the same routed
# layout would give a new file on every run.
python3 scripts/gds_dates.py "$out"
echo "Wrote $out"
