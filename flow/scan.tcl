# Scan replacement

source flow/common.tcl
load_stage $build/1_floorplan.odb

# Swap every flip-flop for its scan twin, leaving the chains to be stitched after global placement
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# Count the scan flip-flops and any register left without a twin
set scan_flops 0
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        lappend plain_flops [$inst getName]
    }
}
puts "scan: $scan_flops scan flip-flops, [llength $plain_flops] without a scan twin"
if {[llength $plain_flops]} {
    error "scan: no scan twin for [lrange $plain_flops 0 9]"
}
report_dft_plan

save_stage 2_scan
