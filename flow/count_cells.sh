#!/bin/sh
# Synthesis cell count

set -eu
design=$1
report=$2
[ -f "$report" ] || { echo "count: no $report"; exit 1; }

# Split the cell list of the design's module into logic, buffers, ties and macros
awk -v design="$design" '
    $0 ~ "^=== " design " ===" { inside = 1; next }
    inside && /^===/ { inside = 0 }
    inside && $3 ~ /^(sg13g2_|RM_IHPSG13_|psr_)/ {
        count = $1
        if ($3 ~ /^sg13g2_buf_/) buffers += count
        else if ($3 ~ /^sg13g2_tie/) ties += count
        else if ($3 ~ /^(RM_IHPSG13_|psr_)/) macros += count
        else logic += count
        if ($3 ~ /^sg13g2_s?df/) flops += count
    }
    END {
        printf "count: %s has %d cells without buffers and ties (%d flip-flops), %d buffers, %d ties, %d macros and blocks\n", design, logic, flops, buffers, ties, macros
    }' "$report"
