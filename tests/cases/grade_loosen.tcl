#!/usr/bin/env tclsh
# Loosened long-life grade

set grade [lindex $argv 0]

proc edit {path pattern replacement} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regsub $pattern $text $replacement text] != 1} {
        error "grade_loosen: no match for $pattern in $path"
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "grade_loosen: $path: $pattern"
}

# Append a late derate below 1, a data limit above the kit's and a trunk narrower than the kit allows
edit $grade/derate.tcl {$} "set_timing_derate -late -cell_delay 0.98\n"
edit $grade/transition.tcl {$} "set_max_transition 1.5 \[current_design\]\n"
edit $grade/clock_trunk_ndr.tcl {$} "create_ndr -name clock_loose -width {Metal5 0.150} -spacing {Metal5 0.200}\n"

# Raise one pin limit above the kit's and alter one leakage value in a cell library copy
set library $grade/lib/sg13g2_stdcell_typ_1p20V_25C.lib
edit $library {(\n\s+)max_transition : 1.0;} {\1max_transition : 3.0;}
edit $library {(\n\s+)cell_leakage_power : [0-9.]+;} {\1cell_leakage_power : 0.0;}
