#!/bin/bash
# GDS of a routed block

set -euo pipefail

build_dir=$1
design=$2
shift 2
extra_lefs=${EXTRA_LEFS:-}
extra_gds=${EXTRA_GDS:-}
platform=$PLATFORM_DIR

# Write the layer technology with LEF paths relative to the DEF's folder, as
# KLayout resolves them from there and drops the vias of any it misses
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
lefs="$lefs $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_32x46.lef $extra_lefs"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" --output "$build_dir/klayout.lyt" \
    --lef-files $lefs --reference-dir "$build_dir"

# Merge the cells' layouts into the routed DEF. The memories are abstracts
# without layout, so their cells may stay empty.
gds_files=""
for vt in L R SL; do
    gds_files="$gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" \
    -rd in_def="$build_dir/6_final.def" -rd in_files="$gds_files $extra_gds" \
    -rd seal_file="" -rd out_file="$build_dir/6_final.gds" \
    -rd tech_file="$build_dir/klayout.lyt" -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
echo "gds: wrote $build_dir/6_final.gds"
