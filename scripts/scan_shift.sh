#!/bin/bash
# Scan shift simulation
set -uo pipefail

cd "$(dirname "$0")/.."
levels="psr_part psr_top"
cut=""
while [ $# -gt 0 ]; do
    case $1 in
        --level) levels=$2; shift 2 ;;
        --cut) cut=$2; shift 2 ;;
        *) echo "scan: usage: scripts/scan_shift.sh [--level psr_part|psr_top] [--cut FILE]"; echo "scan: FAIL"; exit 2 ;;
    esac
done
out=build/checks/scan${cut:+_cut}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"

fail() {
    echo "scan: $1"
    echo "scan: FAIL"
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

# Check the tools
for tool in openroad yosys verilator; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -z "$cut" ] || [ -f "$cut" ] || fail "no cut file $cut"

# Write cell models from the kit's Liberty; the clock gate has no function there and has its own model
echo "scan: cell models from $(basename "$liberty")"
[ -f "$liberty" ] || fail "no Liberty file $liberty"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" >"$out/yosys.log" 2>&1 \
    || fail "yosys could not read the Liberty file, see $out/yosys.log"

# Trace the chains and write the netlist of one level
trace() {
    local level=$1 odb=$2
    mkdir -p "$out/$level"
    rm -f "$out/$level/chains.txt" "$out/$level/netlist.v"
    local block_chains=""
    if [ "$level" = psr_top ]; then
        block_chains=$out/psr_part/chains.txt
    fi
    echo "scan: tracing $level in $odb"
    env SCAN_ODB="$odb" SCAN_OUT="$out/$level" SCAN_CUT="$3" ${block_chains:+SCAN_BLOCK_CHAINS=$block_chains} \
        openroad -threads 4 -no_splash -exit tb/scan/scan_chains.tcl >"$out/$level/trace.log" 2>&1
    local status=$?
    grep '^scan:' "$out/$level/trace.log"
    [ $status -eq 0 ] && [ -s "$out/$level/chains.txt" ] && [ -s "$out/$level/netlist.v" ] \
        || fail "the trace of $level stopped, see $out/$level/trace.log"
}

# Compile and run the testbench for one level
simulate() {
    local level=$1
    shift
    local define=""
    [ "$level" = psr_top ] && define=-DSCAN_TOP
    echo "scan: compiling $level with Verilator"
    verilator --binary --timing -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -DFUNCTIONAL $define \
        --top-module scan_shift_tb --Mdir "$out/$level/obj" tb/scan/scan_shift_tb.sv "$@" "$out/cells.v" \
        tb/cell_model_sg13g2_slgcp_1.v \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" >"$out/$level/verilator.log" 2>&1 \
        || { tail -20 "$out/$level/verilator.log"; fail "Verilator could not build the $level testbench"; }
    echo "scan: shifting $level"
    "$out/$level/obj/Vscan_shift_tb" +chains="$out/$level/chains.txt" >"$out/$level/sim.log" 2>&1
    grep '^scan:' "$out/$level/sim.log"
    grep -q '^scan: PASS' "$out/$level/sim.log"
}

# Trace the partition first, since the top's chains run through it. The --cut edit applies to the
# partition after its trace, so that only the simulation can find it.
part_odb=$(newest psr_part)
[ -n "$part_odb" ] || fail "no placed psr_part database in build/psr_part"
trace psr_part "$part_odb" "$cut"

failed=""
for level in $levels; do
    case $level in
        psr_part)
            simulate psr_part "$out/psr_part/netlist.v" || failed="$failed psr_part"
            ;;
        psr_top)
            top_odb=$(newest psr_top)
            [ -n "$top_odb" ] || fail "no placed psr_top database in build/psr_top"
            trace psr_top "$top_odb" ""
            # Simulate the top with the partition netlist in all four instances, so that chains 0 to 15
            # run end to end through the top's port buffers and the partition.
            echo "scan: psr_top runs with the psr_part netlist from $part_odb in u_part0 to u_part3"
            simulate psr_top "$out/psr_top/netlist.v" "$out/psr_part/netlist.v" || failed="$failed psr_top"
            ;;
        *)
            fail "unknown level $level"
            ;;
    esac
done

if [ -n "$failed" ]; then
    echo "scan: FAIL in$failed"
    exit 1
fi
echo "scan: PASS on $levels"
