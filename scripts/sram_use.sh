#!/bin/bash
# SRAM read use on the workload bench
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "sram_use: $1"
    echo "sram_use: failed"
    exit 1
}

usage() {
    echo "usage: scripts/sram_use.sh [--cycles N] [--path ROLE=PATH]..."
    echo "  ROLE: fwd_table rev_table bank0 bank1 inbound_map outbound_map"
}

# Read the options
cycles=0
defines=()
paths=()
while [ $# -gt 0 ]; do
    case $1 in
        --cycles)
            [ $# -gt 1 ] || fail "--cycles needs a number"
            cycles=$2
            shift 2 ;;
        --path)
            [ $# -gt 1 ] || fail "--path needs ROLE=PATH"
            paths+=("$2")
            shift 2 ;;
        -h | --help)
            usage
            exit 0 ;;
        *)
            usage
            fail "unknown option $1" ;;
    esac
done
[[ $cycles =~ ^[0-9]+$ ]] || fail "--cycles $cycles is not a number"
for entry in "${paths[@]}"; do
    role=${entry%%=*}
    path=${entry#*=}
    case $role in
        fwd_table | rev_table | bank0 | bank1 | inbound_map | outbound_map) ;;
        *) fail "unknown SRAM role $role in --path $entry" ;;
    esac
    [[ $entry == *=* && $path =~ ^[A-Za-z_][A-Za-z0-9_.]*$ ]] || fail "--path $entry is not ROLE=PATH"
    defines+=("+define+SRAM_USE_${role^^}=$path")
done

# Keep the reference build apart from builds with other macro paths
out=${SRAM_USE_DIR:-build/sram_use}
build=$out/workload
if [ ${#paths[@]} -gt 0 ]; then
    build=$out/paths
fi

# Check the tools, the kit and the sources
for tool in verilator make timeout prlimit; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
case " ${CFLAGS:-} ${CXXFLAGS:-} ${OPT:-} ${OPT_FAST:-} ${OPT_GLOBAL:-} " in
    *-march=native*) fail "the environment asks for -march=native, which gcc 12.2 miscompiles on some hosts" ;;
esac
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    tb/cell_model_sg13g2_slgcp_1.v
)
sources=(rtl/*.sv)
for file in "${models[@]}" "${sources[@]}" tb/psr_top_tb.sv tb/psr_sram_use_monitor.sv tests/cases/tables.hex; do
    [ -f "$file" ] || fail "no file $file"
done

# Verilate the bench with the monitor
verilate=(verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}"
    --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module psr_top_tb -o bench
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
    -Itb -Irtl "${models[@]}" "${sources[@]}" tb/psr_top_tb.sv tb/psr_sram_use_monitor.sv)
compile=(make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=)

# Reuse the last build if its commands and sources are unchanged
# The bench compiles for about twenty minutes on four jobs. The stamp is written only after a good build,
# and the object folder is emptied before any other build, so a failed build never leaves a binary to run.
stamp=$( { printf '%s\n' "${verilate[@]}" "${compile[@]}" "$(verilator --version)"; \
    cat "${models[@]}" "${sources[@]}" tb/psr_top_tb.sv tb/psr_sram_use_monitor.sv; } | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/stamp" 2>/dev/null || true)" = "$stamp" ]; then
    echo "sram_use: reusing the build in $build, its commands and sources are unchanged"
else
    rm -rf "$build"
    mkdir -p "$build"
    echo "sram_use: verilating psr_top_tb with the SRAM use monitor in $build"
    if ! "${verilate[@]}" >"$build/build.log" 2>&1; then
        grep -E '%Error' "$build/build.log" | head -10 || tail -20 "$build/build.log"
        fail "verilation failed, see $build/build.log"
    fi

    # Compile on four jobs
    echo "sram_use: compiling with make -j 4"
    if ! "${compile[@]}" >"$build/compile.log" 2>&1; then
        tail -20 "$build/compile.log"
        fail "compile failed, see $build/compile.log"
    fi
    [ -x "$build/obj/bench" ] || fail "build left no binary, see $build/compile.log"
    echo "$stamp" >"$build/stamp"
fi

# Run the workload test
plusargs=(+verilator+seed+1 +test=workload +period_ns=8.5)
if [ "$cycles" != 0 ]; then
    plusargs+=("+sram_use_stop=$cycles")
    echo "sram_use: running +test=workload for $cycles router cycles"
else
    echo "sram_use: running +test=workload to its end"
fi
log=$build/run.cycles$cycles.log
[ "$cycles" != 0 ] || log=$build/run.log
status=0
start=$(date +%s%N)
timeout 600 prlimit --core=0 --stack=1000000000 "$build/obj/bench" "${plusargs[@]}" >"$log" 2>&1 || status=$?
elapsed=$((($(date +%s%N) - start) / 1000000))
grep -vE '^sram_use: .* port |^sram_use: clk_router ' "$log" | grep -vE '^\s*$' || true
echo "sram_use: simulation took $((elapsed / 1000)).$(printf %03d $((elapsed % 1000))) s"
[ $status != 124 ] || fail "simulation timed out after 600 s"
[ $status = 0 ] || fail "simulation exited with status $status, see $log"
grep -q '^- .*Verilog \$finish' "$log" || fail "simulation did not reach \$finish, see $log"

# Read the bench verdict
# A short run stops before the bench gives a verdict, so it must show no error instead.
if grep -qE '^\[[0-9]+\] ERROR|^BENCH FAIL' "$log"; then
    fail "the bench reported errors, see $log"
fi
if [ "$cycles" = 0 ]; then
    grep -q '^BENCH PASS$' "$log" || fail "the bench gave no pass, see $log"
else
    grep -q "^sram_use: stopped after $cycles router cycles$" "$log" || fail "the run ended before cycle $cycles, see $log"
fi

# Collect one line per macro port
router=$(sed -nE 's/^sram_use: clk_router cycles ([0-9]+)$/\1/p' "$log")
[ -n "$router" ] || fail "no router cycle count in $log"
[ "$router" -gt 0 ] || fail "no router cycles counted"
expected=(u_chiplink.u_inbound_map:A u_chiplink.u_outbound_map:A)
for part in 0 1 2 3; do
    expected+=("u_part$part.u_lookup.u_fwd_table:A" "u_part$part.u_lookup.u_rev_table:A"
        "u_part$part.u_trace.u_bank0:A" "u_part$part.u_trace.u_bank0:B"
        "u_part$part.u_trace.u_bank1:A" "u_part$part.u_trace.u_bank1:B")
done
pattern='^sram_use: ([A-Za-z0-9_.]+) port ([AB]) cycles ([0-9]+) reads ([0-9]+) \(([0-9.-]+) per cycle\) loaded ([0-9]+) used ([0-9]+) \(([0-9.-]+) of reads\) discarded ([0-9]+) writes ([0-9]+) bist ([0-9]+)$'
problems=0
problem() {
    echo "sram_use: $1"
    problems=$((problems + 1))
}
found=$(grep -c '^sram_use: .* port ' "$log" || true)
[ "$found" = ${#expected[@]} ] || problem "$found monitor lines, ${#expected[@]} expected"

# Check each port
# Reads are accounted only at the end of a drained run; a short run leaves up to three reads in flight.
echo "sram_use: router clock cycles $router"
for key in "${expected[@]}"; do
    name=${key%:*}
    port=${key#*:}
    line=$(grep -E "^sram_use: ${name//./\\.} port $port " "$log" || true)
    if [ -z "$line" ]; then
        problem "no monitor line for $name port $port"
        continue
    fi
    [ "$(wc -l <<<"$line")" = 1 ] || { problem "more than one monitor line for $name port $port"; continue; }
    [[ $line =~ $pattern ]] || { problem "malformed monitor line: $line"; continue; }
    echo "$line"
    c=${BASH_REMATCH[3]} r=${BASH_REMATCH[4]} l=${BASH_REMATCH[6]} u=${BASH_REMATCH[7]}
    d=${BASH_REMATCH[9]} w=${BASH_REMATCH[10]} b=${BASH_REMATCH[11]}
    [ "$c" = "$router" ] || problem "$name port $port counts $c cycles, the router clock $router"
    [ "$b" = 0 ] || problem "$name port $port has $b BIST accesses in a functional run"
    if [ "$port" = A ]; then
        [ $((r - l)) -ge 0 ] && [ $((r - l)) -le 1 ] || problem "$name port A loaded $l of $r reads"
        [ $((l - u - d)) -ge 0 ] && [ $((l - u - d)) -le 3 ] || problem "$name port A used $u and discarded $d of $l loaded reads"
    else
        [ "$r" = 0 ] && [ "$l" = 0 ] && [ "$u" = 0 ] || problem "$name port B reads, but it is tied to write only"
    fi
    case $name in
        *.u_bank[01])
            [ "$port" = B ] || [ "$w" = 0 ] || problem "$name port A writes, but it is tied to read only" ;;
    esac
    [ "$cycles" = 0 ] || continue
    [ "$r" = "$l" ] && [ "$l" = $((u + d)) ] || problem "$name port $port: reads $r, loaded $l, used $u and discarded $d do not balance"
    if [ "$port" = A ]; then
        [ "$r" -gt 0 ] && [ "$u" -gt 0 ] || problem "$name port A has $r reads and $u used in the workload"
        case $name in
            *.u_bank[01]) ;;
            *) [ "$w" -gt 0 ] || problem "$name port A has no writes, yet the workload loads every map and table" ;;
        esac
    else
        [ "$w" -gt 0 ] || problem "$name port B has no writes, yet the init sweep writes every row"
    fi
done
[ "$problems" = 0 ] || fail "$problems problems in the monitor lines, see $log"
echo "sram_use: passed"
