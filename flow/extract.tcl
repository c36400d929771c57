# Routed parasitics

set clock_tree_built 1
source flow/common.tcl
set stage $::env(PSR_STAGE)
load_stage $build/$stage.odb

# Extract in a session of its own, since extraction rewrites the wires that a later detailed route reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Write the slow corner's wires at 1.12 times the nominal capacitance and the fast corner's at 0.88, as sign-off
# times them
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/${stage}_max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/${stage}_min.spef
puts "extract: wrote $build/${stage}_max.spef and $build/${stage}_min.spef"
