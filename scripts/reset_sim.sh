#!/bin/bash
# Four-state reset simulation of psr_top
#
# Usage: scripts/reset_sim.sh [--bad no_router|no_fabric]
# With --bad, one reset is left unapplied and the check must fail.
# RESET_SIM_DIR moves the output folder.
set -euo pipefail

cd "$(dirname "$0")/.."
bad=none
if [ "${1:-}" = "--bad" ]; then
    bad=${2:-no_router}
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
out=${RESET_SIM_DIR:-build/bench/reset_sim}
mkdir -p "$out"

echo "reset_sim: compiling psr_top with Icarus Verilog"
iverilog -g2012 -DFUNCTIONAL -o "$out/psr_reset_tb.vvp" -s psr_reset_tb \
    rtl/*.sv tb/psr_reset_tb.sv tb/cell_model_sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

echo "reset_sim: running with fault mode $bad"
vvp -n "$out/psr_reset_tb.vvp" "+bad=$bad" | tee "$out/$bad.log" || true
if grep -q "^PASS" "$out/$bad.log"; then
    echo "reset_sim: passed"
    exit 0
fi
echo "reset_sim: failed"
exit 1
