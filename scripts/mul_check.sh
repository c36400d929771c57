#!/bin/bash
# Exhaustive check of the decay multiplier
#
# Usage: scripts/mul_check.sh [--bad] [FOLDER]
# Every pair of 12-bit trace value and factor must give the upper half of the product.
# With --bad, the faulty copy in tests/cases replaces the unit and the check must find it.
# FOLDER is the build folder, build/checks/mul unless given.
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "mul_check: $1"
    echo "mul_check: failed"
    exit 1
}

# Read the options
bad=0
out=build/checks/mul
while [ $# -gt 0 ]; do
    case $1 in
        --bad)
            bad=1
            shift ;;
        -*)
            fail "unknown option $1" ;;
        *)
            out=$1
            shift ;;
    esac
done

unit=rtl/psr_decay_mul.sv
mode=good
if [ $bad = 1 ]; then
    unit=tests/cases/psr_decay_mul_bad.sv
    mode=bad
fi

# Check the tools and the sources
for tool in verilator make timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$unit" tb/psr_decay_mul_tb.sv; do
    [ -f "$file" ] || fail "no file $file"
done

# Build the bench
# The object folder is emptied first, so a failed build never leaves an old binary to run.
build=$out/$mode
rm -rf "$build"
mkdir -p "$build"
echo "mul_check: building tb/psr_decay_mul_tb.sv on $unit in $build"
if ! verilator --binary --timescale 1ns/1ps -Wno-fatal --top-module psr_decay_mul_tb --Mdir "$build/obj" \
    -o bench "$unit" tb/psr_decay_mul_tb.sv >"$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    fail "build failed, see $build/build.log"
fi
[ -x "$build/obj/bench" ] || fail "build left no binary, see $build/build.log"

# Run every pair and read the verdict
echo "mul_check: running 16777216 pairs"
status=0
timeout 300 "$build/obj/bench" | tee "$build/run.log" || status=$?
[ $status != 124 ] || fail "simulation timed out after 300 s"
[ $status = 0 ] || fail "simulation exited with status $status"
verdict=$(grep -E '^MUL (PASS|FAIL)$' "$build/run.log" || true)
summary=$(grep -E '^mul_check: [0-9]+ pairs checked, [0-9]+ mismatches$' "$build/run.log" || true)
[ -n "$verdict" ] && [ -n "$summary" ] || fail "the run printed no verdict, see $build/run.log"
mismatches=$(sed -E 's/.* ([0-9]+) mismatches$/\1/' <<<"$summary")

if [ $bad = 0 ]; then
    [ "$verdict" = "MUL PASS" ] || fail "$mismatches mismatches on $unit"
    echo "mul_check: passed"
    exit 0
fi

# The faulty copy must give mismatches, and a run that finds none fails
[ "$verdict" = "MUL FAIL" ] && [ "$mismatches" -gt 0 ] || fail "the faulty copy $unit passed"
echo "mul_check: the faulty copy gives $mismatches mismatches, as it must"
echo "mul_check: passed"
