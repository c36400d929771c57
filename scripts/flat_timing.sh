#!/bin/bash
# Flat timing across the levels
set -uo pipefail

cd "$(dirname "$0")/.."
corners="slow_1p08V_125C slow_1p08V_125C_eol typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_eol"
modes="func shift"
estimate=0
check=slack
export CLOCK_MAX_INSERTION=5.1 CLOCK_MAX_SKEW=0.7 CLOCK_MAX_SLEW=0.5 CLOCK_SRAM_LEAD=0
while [ $# -gt 0 ]; do
    case $1 in
        --estimate) estimate=1; shift ;;
        --clock-tree) check=clock_tree; corners=slow_1p08V_125C_eol; modes=func; shift ;;
        --max-insertion) CLOCK_MAX_INSERTION=$2; shift 2 ;;
        --max-skew) CLOCK_MAX_SKEW=$2; shift 2 ;;
        --max-clock-slew) CLOCK_MAX_SLEW=$2; shift 2 ;;
        --sram-lead) CLOCK_SRAM_LEAD=$2; shift 2 ;;
        *)
            echo "flat: usage: scripts/flat_timing.sh [--estimate] [--clock-tree] [--max-insertion NS] [--max-skew NS] [--max-clock-slew NS] [--sram-lead NS]"
            echo "flat: FAIL"
            exit 2
            ;;
    esac
done
tag=flat
[ $check = clock_tree ] && tag=clock
out=build/checks/$check$([ $estimate = 1 ] && echo _estimate)
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt

fail() {
    echo "$tag: $1"
    echo "$tag: FAIL"
    exit 1
}

newest() {
    for stage in 6_final 5_cts 4_place; do
        if [ -f "build/$1/$stage.odb" ]; then
            echo "build/$1/$stage.odb"
            return
        fi
    done
}

for tool in openroad sta; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# Write a level's netlist, and its placement parasitics for an estimate
export_level() {
    local level=$1 odb=$2
    echo "$tag: writing $level from $odb"
    FLAT_LEVEL=$level FLAT_ODB=$odb FLAT_OUT=$out FLAT_ESTIMATE=$estimate \
        openroad -threads 4 -no_splash -exit scripts/flat_export.tcl >"$out/export_$level.log" 2>&1 \
        && [ -s "$out/$level.v" ] || { tail -20 "$out/export_$level.log"; fail "could not write $level from $odb"; }
}

# Gather the inputs of each level. An estimate takes a level's sign-off netlist and parasitics where they
# are newer than its 6_final database, and placement parasitics of its newest database otherwise.
propagated=1
source_note=""
declare -A extracted
for level in psr_part psr_top; do
    signoff_dir=build/signoff/$level
    have_signoff=1
    for corner in $corners; do
        [ -f "$signoff_dir/parasitics/$corner.spef" ] || have_signoff=0
    done
    netlist=$signoff_dir/layout/final.v
    [ -f "$netlist" ] || netlist=build/$level/6_final.v
    [ -f "$netlist" ] || have_signoff=0
    stale=0
    if [ -f "build/$level/6_final.odb" ] && { [ ! -f "$signoff_dir/layout/final.odb" ] \
        || [ "build/$level/6_final.odb" -nt "$signoff_dir/layout/final.odb" ]; }; then
        stale=1
    fi
    if [ $estimate = 0 ] && [ $have_signoff = 1 ] && [ $stale = 1 ]; then
        fail "build/$level/6_final.odb is newer than the sign-off outputs in $signoff_dir; run its sign-off again"
    fi
    [ $stale = 1 ] && have_signoff=0
    if [ $have_signoff = 1 ]; then
        cp "$netlist" "$out/$level.v"
        extracted[$level]=1
        source_note="$source_note $level $netlist"
    elif [ $estimate = 1 ]; then
        odb=$(newest $level)
        [ -n "$odb" ] || fail "no placed $level database in build/$level"
        export_level $level "$odb"
        case $odb in
            */4_place.odb) propagated=0 ;;
        esac
        extracted[$level]=0
        source_note="$source_note $level $(basename "$odb" .odb)"
    else
        fail "no extracted parasitics of $level at every corner in $signoff_dir/parasitics, or no final netlist; run its sign-off first, or use --estimate"
    fi
done

# Time the clocks as ideal while a level has no tree, except where the tree itself is measured
if [ $check = clock_tree ] && [ $propagated = 0 ]; then
    echo "clock: a level has no clock tree yet, the clocks are propagated over unbuffered nets"
    propagated=1
    no_tree=1
fi
if [ $estimate = 1 ]; then
    echo "$tag: ESTIMATE from$source_note (a stage name means placement parasitics, a netlist path extracted ones)"
    [ $propagated = 0 ] && echo "$tag: ESTIMATE with ideal clocks, since a level has no clock tree"
fi

# Run one session for each mode and corner
failed=""
results=""
for mode in $modes; do
for corner in $corners; do
    part_spef=$out/psr_part.spef
    top_spef=$out/psr_top.spef
    [ ${extracted[psr_part]} = 1 ] && part_spef=build/signoff/psr_part/parasitics/$corner.spef
    [ ${extracted[psr_top]} = 1 ] && top_spef=build/signoff/psr_top/parasitics/$corner.spef
    log=$out/${mode}_$corner.log
    echo "$tag: timing $corner in mode $mode"
    SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner FLAT_OUT=$out FLAT_CHECK=$check FLAT_PROPAGATED=$propagated \
        FLAT_SOURCE="${source_note# }" FLAT_PART_NETLIST=$out/psr_part.v FLAT_TOP_NETLIST=$out/psr_top.v \
        FLAT_PART_SPEF=$part_spef FLAT_TOP_SPEF=$top_spef \
        timeout 3600 sta -threads 4 -no_splash -exit scripts/flat_timing.tcl >"$log" 2>&1
    status=$?
    grep -E "^(flat|clock):" "$log" | grep -v "^flat: result"
    if [ $status -ne 0 ] || grep -q '^Error' "$log"; then
        grep -E '^Error' "$log" | head -5
        fail "the session at $corner in mode $mode stopped (status $status), see $log"
    fi
    if [ $check = slack ]; then
        line=$(grep '^flat: result' "$log") || fail "no result line in $log"
        results="$results$line"$'\n'
    else
        grep -q '^clock: PASS' "$log" || failed="$failed $corner"
    fi
done
done

# Judge the slack of every corner
if [ $check = slack ]; then
    printf '%s\n' "flat: mode/corner                  setup WNS   setup TNS    hold WNS    hold TNS"
    while read -r _ _ corner _ setup_wns setup_tns _ hold_wns hold_tns _ unannotated; do
        [ -n "$corner" ] || continue
        printf 'flat: %-28s %10.3f %11.3f %11.3f %11.3f\n' "$corner" "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"
        if awk -v a="$setup_wns" -v b="$hold_wns" 'BEGIN { exit !(a < 0 || b < 0) }'; then
            failed="$failed $corner"
        fi
        if [ "$unannotated" != 0 ]; then
            echo "flat: $corner has $unannotated drivers without parasitics"
            failed="$failed $corner"
        fi
    done <<<"$results"
    [ $(grep -c '^flat: result' <<<"$results") = $(( $(wc -w <<<"$corners") * $(wc -w <<<"$modes") )) ] || fail "a corner gave no result"
fi

if [ "${no_tree:-0}" = 1 ]; then
    fail "no clock tree to judge before 5_cts"
fi
if [ -n "$failed" ] && [ $check = slack ]; then
    fail "negative slack or missing parasitics at$failed"
elif [ -n "$failed" ]; then
    fail "the clock tree misses its limits at$failed"
fi
if [ $estimate = 1 ]; then
    echo "$tag: PASS as an ESTIMATE only"
else
    echo "$tag: PASS"
fi
