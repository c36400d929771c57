#!/bin/sh
# Port budgets of both levels: worst setup arrival and required time at slow_1p08V_125C_eol and worst hold at
# fast_1p32V_m40C_eol on each interface, in mode func, from the sign-off data in build/signoff.
# Writes build/checks/port_budget/LEVEL.tsv and prints each row.

set -eu
cd "$(dirname "$0")/.."
out=build/checks/port_budget
rm -rf $out
mkdir -p $out
status=0
for level in psr_part psr_top; do
    for pair in slow_1p08V_125C_eol:max fast_1p32V_m40C_eol:min; do
        corner=${pair%:*}
        check=${pair#*:}
        log=$out/${level}_$corner.log
        if ! BUDGET_LEVEL=$level BUDGET_CORNER=$corner BUDGET_CHECK=$check BUDGET_SIGNOFF=build/signoff/$level \
            BUDGET_PART_LIB_DIR=build/psr_part BUDGET_OUT=$out/${level}_$corner.tsv \
            openroad -threads 4 -no_splash -exit scripts/port_budget.tcl >$log 2>&1 \
            || ! grep -q "^budget: $level wrote" $log; then
            grep '^budget:' $log || tail -20 $log
            echo "budget: FAILED, $level at $corner, log in $log"
            status=1
            continue
        fi
        grep '^budget:' $log
    done
    if [ $status = 0 ]; then
        { head -1 $out/${level}_slow_1p08V_125C_eol.tsv; tail -n +2 -q $out/${level}_slow_1p08V_125C_eol.tsv $out/${level}_fast_1p32V_m40C_eol.tsv; } >$out/$level.tsv
    fi
done
[ $status = 0 ] && echo "budget: done" || echo "budget: FAIL"
exit $status
