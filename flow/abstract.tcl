# Block abstract for one corner

set psr_abstract 1
source flow/common.tcl
load_stage $build/4_place.odb
estimate_parasitics -placement

# Write the timing model of this corner
set lib $build/${design}_$psr_corner.lib
write_timing_model -library_name ${design}_$psr_corner -cell_name $design $lib
puts "abstract: wrote $lib"

# Write the layout view once, with the slow corner
if {$psr_corner eq "slow_1p08V_125C"} {
    set lef $build/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    puts "abstract: wrote $lef"
}
