#!/bin/sh
# Layout picture

set -eu
level=$1
stage=$2
shift 2
platform=$FLOW_HOME/platforms/ihp-sg13g2
def=build/$level/$stage.def
image=build/$level/$level.$stage.png
[ -f "$def" ] || { echo "image: no $def"; exit 1; }
klayout -zz -r flow/image.py -rd def_file="$def" -rd image_file="$image" \
    -rd tech_lyt=$platform/sg13g2.lyt -rd map_file=$platform/sg13g2.map -rd layer_props=$platform/sg13g2.lyp \
    -rd lef_files="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $*" 2>&1 | grep '^image:'
[ -f "$image" ] || { echo "image: $image not written"; exit 1; }
