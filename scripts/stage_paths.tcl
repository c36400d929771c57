# Trace unit stage slack

set stage $::env(PSR_STAGE)
if {$stage ne "4_place"} {
    set clock_tree_built 1
}
source flow/common.tcl
load_stage $build/$stage.odb

# Take the routed wires where the stage has them, else the placement estimate
if {[file exists $build/${stage}_max.spef]} {
    read_spef $build/${stage}_max.spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
puts "paths: $level $stage at $psr_corner, clocks [expr {$stage eq {4_place} ? {ideal} : {propagated}}], wires $wires"

# Report the worst setup slack into each group of the trace pipeline
set groups {
    "SRAM read to read registers" {u_trace.g_read*/D}
    "decay stage" {u_trace.decayed*/D}
    "add and forward select" {u_trace.result1*/D}
    "add to bank write data" {u_trace.u_bank*.u_macro/B_DIN*}
}
foreach {title pattern} $groups {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        error "paths: no register matches $pattern"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts [format "paths: %-28s %7.3f ns from %s to %s" $title $slack $startpoint $endpoint]
    if {[info exists ::env(PSR_PATHS_FULL)]} {
        report_checks -to $pins -path_delay max -fields {slew cap fanout} -format full_clock_expanded
    }
}
