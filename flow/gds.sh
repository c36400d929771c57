#!/bin/sh
# GDS stream

set -eu
level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/ihp-sg13g2
work=$build/gds
mkdir -p $work $build/logs
log=$build/logs/6_gds.log

# Skip when the final DEF, the views and this script are unchanged, so that a sign-off run reading the GDS is
# not left without it
hash=$(cat $build/6_final.def "$@" "$0" | sha256sum | cut -d' ' -f1)
if [ -f $build/6_final.gds ] && [ -f $build/gds.hash ] && [ "$(cat $build/gds.hash)" = "$hash" ]; then
    echo "gds: $level is up to date"
    exit 0
fi
rm -f $build/gds.hash

# Split the extra views into layouts and abstracts
lefs=""
gds=""
for view in "$@"; do
    case $view in
        *.lef) lefs="$lefs $view" ;;
        *.gds) gds="$gds $view" ;;
    esac
done

# Build the layer technology, whose LEF paths count from the DEF's folder
echo "gds: $level technology in $work"
cp $platform/lef/sg13g2_tech.lef $work/klayout_tech.lef
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sg13g2.lyt --output $work/klayout.lyt \
    --lef-files $work/klayout_tech.lef $platform/lef/sg13g2_stdcell.lef $lefs \
    --reference-dir $build --map-files $platform/sg13g2.map >$log 2>&1

# Stream the final DEF and merge the cell and macro layouts, allowing the SRAMs' empty bit-cell views as the
# platform does
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
echo "gds: streaming $build/6_final.def"
rm -f $build/6_final.gds
klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
    -rd in_files="$platform/gds/sg13g2_stdcell.gds $gds" -rd seal_file="" \
    -rd out_file=$build/6_final.gds -rd tech_file=$work/klayout.lyt -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py >>$log 2>&1 || { tail -20 $log; echo "gds: $level failed"; exit 1; }
if grep -q '\[ERROR\]\|WARNING.*via' $log; then
    grep '\[ERROR\]\|WARNING.*via' $log | head -10
    echo "gds: $level streamed with errors"
    exit 1
fi
echo "$hash" >$build/gds.hash
echo "gds: wrote $build/6_final.gds"
