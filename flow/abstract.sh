#!/bin/sh
# Block abstract

set -eu
level=$1
odb=$2
build=build/$level
mkdir -p $build/logs

# Skip when the placed database, the grade views and the scripts are unchanged
hash=$(cat "$odb" flow/abstract.tcl flow/common.tcl flow/$level.sdc flow/$level/settings.tcl build/grade/*.tcl build/grade/lib/*.lib \
    | sha256sum | cut -d' ' -f1)
if [ -f $build/abstract.hash ] && [ "$(cat $build/abstract.hash)" = "$hash" ]; then
    echo "abstract: $level is up to date"
    exit 0
fi
rm -f $build/abstract.hash

# Write each corner's timing model in a session of its own, so that no view mixes corners
for corner in slow_1p08V_125C slow_1p08V_125C_eol typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_eol; do
    echo "abstract: $level at $corner"
    log=$build/logs/abstract_$corner.log
    if ! PSR_LEVEL=$level PSR_CORNER=$corner PSR_ABSTRACT_SOURCE=$(basename $odb .odb) openroad -threads 4 -no_splash -exit flow/abstract.tcl >"$log" 2>&1; then
        tail -20 "$log"
        echo "abstract: $level failed at $corner"
        exit 1
    fi
    grep '^abstract:' "$log"
done
echo "$hash" >$build/abstract.hash
