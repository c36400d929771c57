# Routing

set clock_tree_built 1
set psr_corners {slow_1p08V_125C_eol fast_1p32V_m40C_eol}
source flow/common.tcl
load_stage $build/5_cts.odb
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_false_path -setup -from [get_ports scan_en]

# Leave room on the crowded lower layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Protect the pins of hardened blocks, whose abstracts carry no antenna values
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set protected 0
# A block output with more than half the fanout limit in gates first gets a buffer at its pin, so that the gates
# and their diodes do not pass the limit together: a partition output drove 11 pins in run top_final_6 (limit 8)
set pin_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
        set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        if {[llength $loads] <= $block_output_gates} continue
        set box [$iterm getBBox]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
            -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name block_pin_buffer_$pin_buffers -net_name block_pin_net_$pin_buffers
        incr pin_buffers
    }
}
puts "route: $pin_buffers block outputs buffered at their pins"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set targets {}
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            foreach load [$net getITerms] {
                if {$load ne $iterm && [$load isInputSignal]} { lappend targets $load }
            }
        }
        foreach target $targets {
            set box [$target getBBox]
            set cell [odb::dbInst_create $block $diode antenna_block_$protected]
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            incr protected
        }
    }
}
if {$protected} {
    puts "route: $protected antenna diodes beside block pins"
    global_connect
    detailed_placement
}

# Split every net that would cross an SRAM between the rows above and below it, at a buffer in the open column
# beside the SRAM. The clock nets were split in the tree stage already, ahead of its balance.
set split [split_sram_crossings {SIGNAL CLOCK} crossing_buffer]
puts "route: $split nets split beside the SRAMs"


# Repair the split nets and timing on placement parasitics. A repair on global-route parasitics stops in its
# incremental route (GRT-0232), so the last repair runs on the routed wires in the ECO stage.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $repair_slew_margin -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
# Keep every buffer through setup repair, which would otherwise remove the split buffers and join the nets across
# the SRAMs again
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
# Repair slews once more where the level asks, since a hold buffer put in front of a long wire drove 0.83 pF at
# the top in run top_final_6
if {[info exists repair_after_hold] && $repair_after_hold} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $repair_slew_margin -cap_margin 20
    set_case_analysis 0 [get_ports test_mode]
}
global_connect
detailed_placement
puts [format "route: placement repair WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Route globally. The global router counts the SRAMs' open Metal4 channels as blocked, so a few nets that cross a
# bank can show as overflow over it. Those are left to the detailed router, which finds the channels.
set congestion [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations 30 -congestion_report_file $build/logs/6_route_congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
puts [format "route: global route WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 30 {*}$congestion
check_placement

# Fill the rows with plain fill, since decap breaks M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Route in detail, then repair antennas that remain
set route_args [list -output_drc $build/logs/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fill
    repair_antennas -iterations 1 {*}$congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/logs/6_route_antennas.rpt

# Report timing on global-route estimates of the final wires
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts [format "route: WNS %.3f ns, TNS %.3f ns, hold %.3f ns at %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [join $psr_corners { and }]]

save_stage 6_route
