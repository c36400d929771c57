# Flat timing of psr_top and its partitions

set corner $::env(SIGNOFF_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "flat: $corner, mode $::env(SIGNOFF_MODE), $::env(FLAT_SOURCE)"

# Read the kit's views of this corner; the SRAMs are characterized at -55 C for the fast corner
set cell_corner [regsub {_eol$} $corner {}]
set sram_corner [regsub {m40C$} $cell_corner {m55C}]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Link the top with the partition netlist in all four instances
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design psr_top
set partitions [get_cells -filter "ref_name == psr_part" *]
if {[llength $partitions] != 4} {
    error "flat: [llength $partitions] partition instances linked, 4 expected"
}

# Read the parasitics of each level, with the hierarchy divider that each file names
proc read_level_spef {path args} {
    set divider /
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
    }
    close $file
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}
proc read_parasitics {} {
    read_level_spef $::env(FLAT_TOP_SPEF)
    foreach instance [get_cells -filter "ref_name == psr_part" *] {
        read_level_spef $::env(FLAT_PART_SPEF) -path [get_full_name $instance]
    }
}
read_parasitics

# Read the top constraints of the mode, timed as sign-off times them
if {$::env(FLAT_PROPAGATED)} {
    set clock_tree_built 1
}
read_sdc flow/psr_top.sdc
if {$::env(FLAT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, since the timer keeps the reduced nets from before the SDC's loads. Time the
# design first: a second read over nets that were never reduced adds to their capacitance.
sta::worst_slack -max
read_parasitics

# Count the drivers without parasitics that have loads; dummy clock loads and unused inputs have none
report_parasitic_annotation -report_unannotated > $out/annotation_${mode}_$corner.rpt
set file [open $out/annotation_${mode}_$corner.rpt]
set lines [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
    error "flat: no count of unannotated drivers in $out/annotation_${mode}_$corner.rpt"
}
set unannotated 0
foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set own_pins 1
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
        set own_pins 0
    }
    if {$pin eq ""} {
        # An output that the netlist leaves open has no pin object, but its instance is there.
        if {[regexp {^(.+)/[^/]+$} $name -> instance] && [get_cells -quiet $instance] ne ""} continue
        incr unannotated
        puts "flat: cannot find the driver $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own_pins} {
        incr unannotated
        puts "flat: no parasitics on the loaded driver $name"
    }
}
puts "flat: $listed drivers without parasitics, $unannotated of them with loads"

# Measure the clock tree, or report the worst paths of the flat design
if {$::env(FLAT_CHECK) eq "clock_tree"} {
    source scripts/clock_tree.tcl
} else {
    set report $out/${mode}_$corner
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > ${report}_setup.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> ${report}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > ${report}_hold.rpt
    report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> ${report}_hold.rpt
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns [sta::worst_slack -min]
    set hold_tns [sta::total_negative_slack -min]
    puts [format "flat: result %s/%s setup %.3f %.3f hold %.3f %.3f unannotated %d" $mode $corner \
        $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
}
