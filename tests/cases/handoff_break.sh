#!/bin/sh
# Bad hand-off folders for the view check: each fault breaks one view of a linked copy of a good hand-off.
# Usage: tests/cases/handoff_break.sh GOOD_FOLDER BAD_FOLDER FAULT
# Prints the message that the check must give for the fault.

set -eu
good=$1
bad=$2
fault=$3
rm -rf "$bad"
mkdir -p "$bad"
cp -rs "$(cd "$good" && pwd)/." "$bad/"
case $fault in
    empty_shift_lib)
        file=$bad/psr_part/lib/psr_part_shift_fast_1p32V_m40C_eol.lib
        rm -f "$file"
        : >"$file"
        echo "$file is missing or empty"
        ;;
    missing_sdc)
        file=$bad/psr_top/sdc/psr_top_shift_slow_1p08V_125C_eol.sdc
        rm -f "$file"
        echo "$file is missing or empty"
        ;;
    wrong_cell)
        file=$bad/psr_top/lib/psr_top_typ_1p20V_25C.lib
        rm -f "$file"
        sed 's/cell ("psr_top")/cell ("psr_other")/' "$good/psr_top/lib/psr_top_typ_1p20V_25C.lib" >"$file"
        echo "$file has no cell psr_top"
        ;;
    *)
        echo "handoff_break: unknown fault $fault" >&2
        exit 2
        ;;
esac
