#!/bin/sh
# A bad sign-off folder for scripts/power_breakdown.py: a linked copy whose power/instances.tsv lacks its last
# 20,000 rows, so that the groups no longer add up to the report's total.
# Usage: tests/cases/power_drop_rows.sh GOOD_SIGNOFF_FOLDER BAD_FOLDER
set -eu
good=$(cd "$1" && pwd)
bad=$2
rm -rf "$bad"
mkdir -p "$bad/power" "$bad/activity"
ln -s "$good/report.json" "$bad/report.json"
ln -s "$good/power/clocks.log" "$bad/power/clocks.log"
ln -s "$good/activity/activity.tcl" "$bad/activity/activity.tcl"
rows=$(wc -l <"$good/power/instances.tsv")
head -n $((rows - 20000)) "$good/power/instances.tsv" >"$bad/power/instances.tsv"
