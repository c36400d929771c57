# Block abstract for one corner

set psr_abstract 1
set source [expr {[info exists ::env(PSR_ABSTRACT_SOURCE)] ? $::env(PSR_ABSTRACT_SOURCE) : "4_place"}]
if {$source ne "4_place"} {
    set clock_tree_built 1
}
source flow/common.tcl
load_stage $build/$source.odb

# Take parasitics from the routed wires where they exist
if {$source eq "4_place"} {
    estimate_parasitics -placement
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    # Scale the capacitance to the corner's RC, as sign-off does
    set factor [expr {[string match slow* $psr_corner] ? 1.12 : [string match fast* $psr_corner] ? 0.88 : 1.0}]
    adjust_rc -cc_factor $factor -gndc_factor $factor
}

# Write the timing model of this corner
set lib $build/${design}_$psr_corner.lib
write_timing_model -library_name ${design}_$psr_corner -cell_name $design $lib
puts "abstract: wrote $lib from $source"

# Write the layout view once, with the slow corner
if {$psr_corner eq "slow_1p08V_125C"} {
    set lef $build/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "abstract: wrote $lef"
}
