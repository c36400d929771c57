#!/bin/bash
# Run one Murphi verifier
#
# Usage: model/murphi/check.sh pass VERIFIER
#        model/murphi/check.sh fail VERIFIER "expected error text"
set -uo pipefail

expect=$1
verifier=$2
message=${3:-}
name=$(basename "$verifier")
log=$verifier.log
limit=${MURPHI_TIMEOUT:-600}

if [ ! -x "$verifier" ]; then
    echo "model: $name: verifier missing"
    exit 1
fi

# Run, showing one progress line per million states
echo "model: $name: running, expecting $expect"
start=$(date +%s)
timeout "$limit" "$verifier" 2>&1 | tee "$log" |
    grep --line-buffered -Ev ': ([0-9]{1,6}|[0-9]*[1-9][0-9]{0,5}) states explored'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
summary=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^\s*//')

# Judge the result
if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL, timed out after $limit s"
    exit 1
fi
case $expect in
pass)
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "model: $name: PASS, $summary ($seconds s wall)"
        exit 0
    fi
    echo "model: $name: FAIL, verifier exit status $status"
    exit 1
    ;;
fail)
    if [ "$status" -eq 1 ] && grep -q 'error(s) found' "$log" \
        && grep -qF -- "$message" "$log"; then
        echo "model: $name: PASS, fault caught: $message"
        grep -E '^(Startstate|Rule) ' "$log" | sed 's/^/model:   /'
        exit 0
    fi
    echo "model: $name: FAIL, expected error \"$message\" not reported"
    exit 1
    ;;
*)
    echo "model: unknown expectation $expect"
    exit 1
    ;;
esac
