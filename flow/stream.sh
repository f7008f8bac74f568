#!/bin/bash
set -euo pipefail

build=${BUILD_DIR:-build/flow}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-/opt/eda/bin/python3}

# TECHNOLOGY
# The KLayout technology is made at run time from the platform's template,
# with absolute LEF paths, so that the DEF's vias are found from any folder.
cp $platform/lef/asap7_tech_1x_201209.lef $build/klayout_tech.lef
$python $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $build/klayout.lyt \
    --lef-files $build/klayout_tech.lef \
        $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $platform/lef/fakeram7_256x34.lef \
    --reference-dir $build

# STREAM
# The SRAM has no layout in the platform and stays an empty cell.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
    -rd design_name=bojnurd \
    -rd in_def=$build/final.def \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file= \
    -rd out_file=$build/final.gds \
    -rd tech_file=$build/klayout.lyt \
    -rd layer_map= \
    -r $FLOW_HOME/util/def2stream.py
