#!/bin/bash
# Four-state reset simulation of psr_top
#
# Usage: scripts/reset_sim.sh [--netlist] [--bad no_router|no_fabric]
# With --bad, one reset is left unapplied and the check must fail.
# With --netlist, the final netlists of psr_top and psr_part replace the RTL.
# RESET_SIM_DIR moves the output folder.
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "reset_sim: $1"
    echo "reset_sim: failed"
    exit 1
}

# Read the options
bad=none
netlist=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist)
            netlist=1
            shift ;;
        --bad)
            bad=no_router
            if [ $# -gt 1 ] && [ "${2#--}" = "$2" ]; then
                bad=$2
                shift
            fi
            shift ;;
        *)
            fail "unknown option $1" ;;
    esac
done
case $bad in
    none | no_router | no_fabric) ;;
    *) fail "unknown fault mode $bad" ;;
esac

# Check the tools and the kit
for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=(
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for model in "${sram_models[@]}"; do
    [ -f "$model" ] || fail "no SRAM model $model"
done

if [ $netlist = 0 ]; then
    out=${RESET_SIM_DIR:-build/checks/reset/rtl}
    mkdir -p "$out"

    # Compile the RTL
    echo "reset_sim: compiling psr_top with Icarus Verilog"
    iverilog -g2012 -DFUNCTIONAL -o "$out/psr_reset_tb.vvp" -s psr_reset_tb \
        rtl/*.sv tb/psr_reset_tb.sv tb/cell_model_sg13g2_slgcp_1.v "${sram_models[@]}" \
        || fail "compile failed"
else
    out=${RESET_SIM_DIR:-build/checks/reset/netlist}
    mkdir -p "$out"
    cells=$stdcell/sg13g2_stdcell.v
    delayed_models=tb/cell_model_flop_delay.v
    for file in "$cells" "$stdcell/sg13g2_udp.v" "$delayed_models"; do
        [ -f "$file" ] || fail "no model file $file"
    done

    # List the kit's flops and latches and the delayed models
    sequential=$(awk '/^module/ {cell = $2} /ihp_(dff|latch)/ {print cell}' "$cells" | sort -u)
    delayed=$(sed -nE 's/^module (sg13g2_[a-z0-9_]+)_delayed .*/\1/p' "$delayed_models" | sort -u)
    clock_gates="sg13g2_lgcp_1 sg13g2_slgcp_1"
    [ -n "$sequential" ] || fail "no flops found in $cells"
    [ -n "$delayed" ] || fail "no delayed flop models in $delayed_models"

    # Copy each netlist once, as a run in progress may rewrite it
    for level in psr_top psr_part; do
        source=build/$level/6_final.v
        copy=$out/$level.v
        [ -f "$source" ] || fail "no netlist $source"
        cp "$source" "$out/$level.final.v"
        echo "reset_sim: read $source, written $(date -r "$source" '+%F %T')"
        grep -q "^module $level " "$out/$level.final.v" || fail "$source does not define $level"
        grep -q '^endmodule' "$out/$level.final.v" || fail "$source is incomplete"

        # Reject power pins, which the cell models lack
        if grep -qE '\.(VDD|VSS|VPWR|VGND)\(' "$out/$level.final.v"; then
            fail "$source connects power pins; the cell models have none"
        fi

        # Check that every flop has a delayed model
        # Clock gates keep the kit's model, as their latch closes on the clock edge before any delayed Q moves.
        used=$(sed -nE 's/^ *(sg13g2_[a-z0-9_]+) +[^ ]+ *\(.*/\1/p' "$out/$level.final.v" | sort -u)
        for cell in $(comm -12 <(echo "$used") <(echo "$sequential")); do
            if ! grep -qx "$cell" <<<"$delayed" && ! grep -qw "$cell" <<<"$clock_gates"; then
                fail "$source uses $cell, which has no delayed model in $delayed_models"
            fi
        done

        # Drop the port-less fill and decap cells and swap in the delayed flops
        # Each flop becomes the wrapper in tb/ that delays Q by 100 ps, because in Icarus the kit's zero-delay
        # flops behind the clock tree capture the new value, and neither its specify blocks (zero delays only),
        # a define in its model file (none) nor SDF (Icarus skips wildcard instances) can give Q a delay.
        rename=$(paste -sd '|' <<<"$delayed")
        sed -E -e '/^ *sg13g2_[a-z0-9_]+ +[^ ]+ *\( *\) *;$/d' \
            -e "s/^( *)($rename) /\1\2_delayed /" "$out/$level.final.v" >"$copy"
        instances=$(grep -cE '^ +[a-zA-Z_][a-zA-Z0-9_]* +[^ ]+ *\(' "$out/$level.final.v" || true)
        kept=$(grep -cE '^ +[a-zA-Z_][a-zA-Z0-9_]* +[^ ]+ *\(' "$copy" || true)
        flops=$(grep -cE '^ *sg13g2_[a-z0-9_]+_delayed ' "$copy" || true)
        echo "reset_sim: $level has $instances instances; $((instances - kept)) port-less cells dropped, $flops flops delayed"
    done

    # Compile the netlists on the kit's cell models
    # Icarus prints a notice for each edge-sensitive ifnone path in the kit's specify blocks; without
    # -gspecify those paths go unused, so the notices stay in compile.log.
    echo "reset_sim: compiling the final netlists of psr_top and psr_part with Icarus Verilog"
    if ! iverilog -g2012 -DFUNCTIONAL -DRESET_SIM_NETLIST -o "$out/psr_reset_tb.vvp" -s psr_reset_tb \
        "$out/psr_top.v" "$out/psr_part.v" "$stdcell/sg13g2_udp.v" "$cells" "$delayed_models" \
        tb/psr_reset_tb.sv "${sram_models[@]}" >"$out/compile.log" 2>&1; then
        grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" | head -20
        fail "compile failed, see $out/compile.log"
    fi

    # Reject an Icarus that leaves the flops' delayed clock and data undriven
    # Icarus 12 does so for signals named in the kit's timing checks, and every flop stays X; Icarus 13 copies them.
    if grep -q 'delayed signal .* will not be driven' "$out/compile.log"; then
        fail "$(iverilog -V 2>&1 | head -1 || true) leaves the flops' delayed signals undriven; use Icarus 13"
    fi
    grep -v 'sorry: ifnone with an edge-sensitive path' "$out/compile.log" || true
fi

# Run the bench and read its verdict
echo "reset_sim: observed: every control output after release, the AHB response in reset, and four AHB reads"
echo "reset_sim: not observed: the reset values of the bridge's ready, acknowledge and busy synchronizers in the"
echo "reset_sim:   fabric domain and of the slave's response error flag reach no control output. The synchronizers"
echo "reset_sim:   reload from router-side levels within two fabric cycles of release, before the slave takes an"
echo "reset_sim:   address, and the error flag is loaded before every use. The reset to busy matters only for a"
echo "reset_sim:   fabric reset alone during an access, which this bench does not apply. ahb_hrdata is checked only"
echo "reset_sim:   in read responses."
echo "reset_sim: running with fault mode $bad"
status=0
timeout 600 vvp -n "$out/psr_reset_tb.vvp" "+bad=$bad" | tee "$out/$bad.log" || status=$?
[ $status != 124 ] || fail "simulation timed out after 600 s"
if grep -q "^PASS" "$out/$bad.log" && ! grep -q "^FAIL" "$out/$bad.log"; then
    echo "reset_sim: passed"
    exit 0
fi
echo "reset_sim: failed"
exit 1
