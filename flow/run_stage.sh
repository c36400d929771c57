#!/bin/sh
# Stage runner

set -eu
level=$1
stage=$2
script=$3
shift 3
build=${PSR_BUILD:-build/$level}
output=$build/$stage.odb
stamp=$build/$stage.hash
log=$build/logs/$stage.log
mkdir -p $build/logs

# Hash the content of every input
hash=$(cat "$script" flow/common.tcl "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "flow: $level $stage is up to date"
    exit 0
fi

# Run the stage in its own session
echo "flow: $level $stage running, log in $log"
rm -f "$stamp"
start=$(date +%s)
if ! PSR_LEVEL=$level openroad -threads 4 -no_splash -exit "$script" >"$log" 2>&1; then
    tail -20 "$log"
    echo "flow: $level $stage failed"
    exit 1
fi
# Fail on a constraint that matches nothing or an unconstrained endpoint
if grep -E 'STA-0(138|349|351|361|363|366)' "$log"; then
    echo "flow: $level $stage has a constraint that matches nothing"
    exit 1
fi
if grep -E 'unconstrained endpoint' "$log"; then
    echo "flow: $level $stage has unconstrained endpoints"
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "flow: $level $stage wrote no $output"
    exit 1
fi
# Record the inputs and report the stage's own lines
echo "$hash" >"$stamp"
grep -E '^(floorplan|scan|pdn|place|cts|route|final|abstract):' "$log" || true
echo "flow: $level $stage done in $(( $(date +%s) - start )) s"
