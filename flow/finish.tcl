# Final database

set clock_tree_built 1
source flow/common.tcl
load_stage $build/6_eco.odb
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
set_false_path -setup -from [get_ports scan_en]

# Write the database and its views before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "final: wrote $build/6_final.def and $build/6_final.v"

# Count what the router left
set drc_markers 0
if {[file exists $build/logs/6_eco_drc.rpt]} {
    set channel [open $build/logs/6_eco_drc.rpt]
    set drc_markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $build/logs/6_final_antennas.rpt]
puts "final: $drc_markers router markers, $antennas antenna violations"

# Extract parasitics and report the corner of this session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_final_$psr_corner.spef
read_spef $build/6_final_$psr_corner.spef
report_clock_skew
catch {report_clock_latency -include_internal_latency}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "final: mean register clock arrival %.3f ns" [mean_clock_arrival $clock_port]]
puts [format "final: WNS %.3f ns, TNS %.3f ns, hold %.3f ns at %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $psr_corner]
