# Routed ECO

set clock_tree_built 1
set psr_corners {slow_1p08V_125C_eol fast_1p32V_m40C_eol}
source flow/common.tcl
source flow/$level/eco.tcl
load_stage $build/6_route.odb
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_false_path -setup -from [get_ports scan_en]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed wires, extracted in a session of their own, slow with the maximum and fast with the minimum RC
proc time_routed_wires {name} {
    global build psr_corners
    foreach corner $psr_corners {
        read_spef -corner $corner $build/${name}_[expr {[string match slow* $corner] ? "max" : "min"}].spef
    }
}
time_routed_wires 6_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco: routed WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Note where every cell stands, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted parasitics, with margins for sign-off's wider RC spread
remove_fillers
global_route -start_incremental

# Delay each gated branch of late_clock_gates by a chain of buffers right after its gate
set gate_index 0
foreach {gate count} $late_clock_gates {
    set output [[$block findInst $gate] findITerm GCLK]
    set location [lmap value [[$output getInst] getLocation] {dbu $value}]
    for {set index 0} {$index < $count} {incr index} {
        set net [$output getNet]
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
        }]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $clock_buffers end] -load_pins $loads \
            -location $location -buffer_name clock_late_${gate_index}_$index -net_name clock_late_net_${gate_index}_$index
    }
    puts "eco: $gate clocked $count buffers late"
    incr gate_index
}
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

# Time the repaired netlist on placement estimates, since the nets of new buffers have no extracted parasitics
estimate_parasitics -placement

# Buffer SRAM pins beside the macro where the slew or the load nears the SRAM's own limit, which the repair does
# not read. An input over eco_macro_pin_slew gets a buffer of its own at the pin; an output that drives more than
# eco_macro_pin_load gets a buffer at the pin that takes all its loads. Upsizing the far driver did not serve: the long wires
# were driven by the repair's own single-strength wire buffers.
set macro_pin_index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set sta_net [get_nets -of_objects $pin]
        if {[$iterm isInputSignal]} {
            if {[get_property $pin slew_max] <= $eco_macro_pin_slew} continue
            set loads [list $pin]
        } elseif {[$iterm isOutputSignal]} {
            if {[$sta_net capacitance [sta::cmd_scene] max] <= $eco_macro_pin_load * 1e-12} continue
            set loads [get_pins -of_objects $sta_net -filter direction==input]
        } else {
            continue
        }
        set box [$iterm getBBox]
        set location [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
            -buffer_name macro_pin_buffer_$macro_pin_index -net_name macro_pin_net_$macro_pin_index
        puts "eco: buffered [get_full_name $pin] at $location"
        incr macro_pin_index
    }
}
puts "eco: $macro_pin_index SRAM pins buffered"

# Strengthen the clock buffer in front of any register clock pin whose slew nears the limit. Sign-off holds clock
# pins to 150 ps at the typical corner, which the flow does not load; eco_clock_pin_slew stands for it at the aged
# slow corner.
set upsized 0
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[get_property $pin slew_max] <= $eco_clock_pin_slew} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set next [lsearch -exact $clock_buffers $master]
    if {$next < 0} {
        # Put a clock buffer behind a clock gate, which comes in one strength only
        set location [lmap value [[sta::sta_to_db_inst $cell] getLocation] {dbu $value}]
        insert_buffer -net $net -buffer_cell [lindex $clock_buffers end-1] -load_pins [get_pins -of_objects $net -filter direction==input] \
            -location $location -buffer_name clock_pin_buffer_$upsized -net_name clock_pin_net_$upsized
        puts "eco: buffered the loads of [get_full_name $cell] for [get_full_name $pin]"
    } elseif {$next < [llength $clock_buffers] - 1} {
        replace_cell [get_full_name $cell] [lindex $clock_buffers [expr {$next + 1}]]
        puts "eco: [get_full_name $cell] to [lindex $clock_buffers [expr {$next + 1}]] for [get_full_name $pin]"
    } else {
        puts "eco: [get_full_name $pin] slew [format %.3f [get_property $pin slew_max]] ns behind $master, left as it is"
        continue
    }
    incr upsized
}
puts "eco: $upsized clock drivers strengthened or buffered"

# Legalize with the unchanged cells locked, so that only new and resized cells move and few nets need new wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] unchanged cells held in place"

# Drop the wires of every net on a new, moved or resized cell, so that both routers take them again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# Route the trunk nets afresh too. Left in place, a trunk that the router rips up beside a new cell came back open.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { dict set touched [$net getName] $net }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/logs/6_eco_congestion.rpt -allow_congestion

# Route the changes, fill and connect the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set route_args [list -output_drc $build/logs/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the new routes break
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    # The ECO's global route allowed congestion, and guides that the antenna repair marks congested stop the
    # detailed router (DRT-0352)
    repair_antennas -iterations 1 -allow_congestion
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $build/logs/6_eco_antennas.rpt

# Report timing on the new wires
save_stage 6_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_eco_max.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/6_eco_min.spef
time_routed_wires 6_eco
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco: WNS %.3f ns, TNS %.3f ns, hold %.3f ns at %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [join $psr_corners { and }]]
