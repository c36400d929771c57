#!/usr/bin/env tclsh
# Long-life grade set-up

# Take the cell views that sign-off reads, from the kit. The flow platform's copies are an older revision (0.1.3
# against the kit's 0.1.4) whose delays left the flow 0.33 ns more optimistic than sign-off on the decay stage.
set cell_lib_root $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_root $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out [expr {$argc > 0 ? [lindex $argv 0] : "build/grade"}]
file mkdir $out/lib

set data_transition 1.0
set clock_transition 0.5
set fresh_late_cell 1.05
set aged_late_cell 1.09
set corners {slow_1p08V_125C slow_1p08V_125C_eol typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_eol}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    puts "grade: wrote $path"
}

# Write the aging derate
set derate {# Grade derates by corner

# Take the corner from the flow, else from the sign-off session
if {[info exists ::psr_corner]} {
    set grade_corner $::psr_corner
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set grade_corner $::env(SIGNOFF_CORNER)
} else {
    error "grade derate: set psr_corner or SIGNOFF_CORNER"
}
if {$grade_corner ni {@CORNERS@}} {
    error "grade derate: unknown corner $grade_corner"
}

# Apply OCV, with aging on late cell delays at end of life
set grade_late_cell [expr {[string match *_eol $grade_corner] ? @AGED@ : @FRESH@}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
}
set derate [string map [list @CORNERS@ $corners @AGED@ $aged_late_cell @FRESH@ $fresh_late_cell] $derate]
write_text $out/derate.tcl $derate

# Check the transition limits against the kit
set kit_limit 1e9
foreach path [glob $cell_lib_root/sg13g2_stdcell_*.lib] {
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} [read_text $path] -> value]} {
        set kit_limit [expr {min($kit_limit, $value)}]
    }
}
if {$data_transition > $kit_limit || $clock_transition > $data_transition} {
    error "grade: transition limits must not exceed the kit's $kit_limit ns"
}

# Write the transition limits
write_text $out/transition.tcl "# Grade transition limits

# Limit data and clock transitions
set_max_transition $data_transition \[current_design\]
set_max_transition -clock_path $clock_transition \[all_clocks\]
"

# Tighten the Liberty limits in run-time copies
proc tighten_liberty {source target limit} {
    set lines {}
    set changed 0
    foreach line [split [read_text $source] \n] {
        if {[regexp {^(\s*(?:default_)?max_transition\s*:\s*"?)([0-9.eE+-]+)("?\s*;.*)$} $line -> head value tail]
            && $value > $limit} {
            set line "$head$limit$tail"
            incr changed
        }
        lappend lines $line
    }
    write_text $target [join $lines \n]
    puts "grade: $changed limits tightened to $limit ns in [file tail $target]"
}

foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    tighten_liberty $cell_lib_root/sg13g2_stdcell_$corner.lib $out/lib/sg13g2_stdcell_$corner.lib $data_transition
}
foreach macro $macros {
    foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
        tighten_liberty $sram_root/lib/${macro}_$corner.lib $out/lib/${macro}_$corner.lib $data_transition
    }
}

# Read the minimum width and spacing of a routing layer
proc layer_rule {tech_lef layer} {
    if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer" $tech_lef -> body]} {
        error "grade: layer $layer not in the technology LEF"
    }
    regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width
    if {[regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        return [list $width $spacing]
    }
    if {![regexp {SPACINGTABLE[^;]*\n\s*WIDTH\s+0\.0+\s+([0-9.]+)\s} $body -> spacing]} {
        error "grade: no spacing found for $layer"
    }
    return [list $width $spacing]
}

# Write the clock trunk rule at double width and spacing
set tech_lef [read_text $platform/lef/sg13g2_tech.lef]
set widths {}
set spacings {}
set summary {}
foreach layer {Metal5 TopMetal1} {
    lassign [layer_rule $tech_lef $layer] width spacing
    lappend widths $layer [format %.3f [expr {2 * $width}]]
    lappend spacings $layer [format %.3f [expr {2 * $spacing}]]
    lappend summary "$layer width $width spacing $spacing"
}
write_text $out/clock_trunk_ndr.tcl "# Clock trunk rule

# Double the kit's minimum width and spacing ([join $summary {, }])
create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}
"
puts "grade: done"
