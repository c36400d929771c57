# Routed ECO

set clock_tree_built 1
set psr_corners {slow_1p08V_125C_eol fast_1p32V_m40C_eol}
source flow/common.tcl
source flow/$level/eco.tcl
# The lead that the ECO leaves each SRAM clock ahead of its earliest read register, where the level sets one apart
# from the tree stage's
set eco_sram_lead [expr {[info exists eco_sram_clock_lead] ? $eco_sram_clock_lead : $sram_clock_lead}]
load_stage $build/6_route.odb
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }
set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $eco_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_false_path -setup -from [get_ports scan_en]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed wires, extracted in a session of their own, slow with the maximum and fast with the minimum RC
# The constraints are read again on those wires: each port budget refers to the register nearest the mean clock
# arrival, chosen when the constraints are read, as sign-off chooses it on the final wires. Chosen once, at the
# start of the session before any wires were read, it made the ECO read the top's chip-link input path from
# chiplink_out_ready at +0.048 ns where a fresh session on the same database and wires read -0.021 ns, with one
# corner loaded or both, and +0.05 ns given the ECO's register (run top_final_12).
proc time_routed_wires {name} {
    global build psr_corners level
    foreach corner $psr_corners {
        read_spef -corner $corner $build/${name}_[expr {[string match slow* $corner] ? "max" : "min"}].spef
    }
    read_sdc flow/$level.sdc
    set_false_path -setup -from [get_ports scan_en]
}
time_routed_wires 6_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco: routed WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Count the misses on the wires last extracted: slew, load and fanout limits, setup and hold end points, and the
# SRAM pins and register clock pins over the ECO's own thresholds, which stand in for limits the session lacks
proc sram_pin_misses {} {
    global block macros eco_macro_pin_slew eco_macro_pin_load
    set inputs {}
    set outputs {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal] && [get_property $pin slew_max] > $eco_macro_pin_slew} {
                lappend inputs $pin
            } elseif {[$iterm isOutputSignal] && [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] > $eco_macro_pin_load * 1e-12} {
                lappend outputs $pin
            }
        }
    }
    return [list $inputs $outputs]
}
proc clock_pin_misses {} {
    global eco_clock_pin_slew
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        if {[get_property $pin slew_max] > $eco_clock_pin_slew} { lappend pins $pin }
    }
    return $pins
}
# The router clock's leaves on the wires last extracted, as the arrival that 98% of the level's registers reach
# and a dict of each leaf net's mean register arrival. A partition's clock pin is no register here.
proc leaf_arrivals {} {
    global clock_port psr_corners
    set corner [lindex $psr_corners 0]
    # Bring the arrivals up to date first
    mean_clock_arrival $clock_port $corner
    set leaves {}
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock_port $corner]} continue
        set time [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]
        set name [get_full_name [get_nets -of_objects $pin]]
        dict lappend leaves $name $time
        lappend times $time
    }
    set times [lsort -real $times]
    set late_end [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
    # At the top, the late end is the later of the top's own and each partition's, which is the arrival at its
    # clock pin and the partition's own late end after it
    if {[info exists ::block_late_end]} {
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] || [$master getName] in $::macros} continue
            set pin [sta::find_pin [$inst getName]/$clock_port]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrivals $clock_port $corner]} continue
            set late_end [expr {max($late_end, [sta::time_sta_ui [dict get $arrivals $clock_port $corner]] + $::block_late_end)}]
        }
    }
    return [list $late_end [dict map {name values} $leaves {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]]
}
# Leaves more than eco_leaf_window before the late end, each as its net and how far before it
proc early_leaves {} {
    global eco_leaf_window
    if {![info exists eco_leaf_window]} { return {} }
    lassign [leaf_arrivals] late_end means
    set early {}
    dict for {name mean} $means {
        if {$late_end - $mean > $eco_leaf_window} { lappend early $name [expr {$late_end - $mean}] }
    }
    return $early
}
# SRAM clock buffers whose SRAM is clocked more than the ECO's lead and a delay buffer before the earliest register
# that takes its read data, each as the buffer's name and the lead
proc early_srams {} {
    global block clock_port psr_corners eco_leaf_step eco_leaf_window
    if {![info exists eco_leaf_window]} { return {} }
    set corner [lindex $psr_corners 0]
    mean_clock_arrival $clock_port $corner
    set early {}
    for {set index 0} {[$block findInst sram_clock_$index] ne "NULL"} {incr index} {
        set buffer [$block findInst sram_clock_$index]
        set macro ""
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
        }
        if {$macro eq ""} continue
        set clock_pin [sta::find_pin [$macro getName]/[expr {[$macro findITerm A_CLK] ne "NULL" ? "A_CLK" : "CLK"}]]
        set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {![dict exists $arrivals $clock_port $corner]} continue
        set arrival [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]
        set captures {}
        foreach endpoint [get_fanout -from [get_pins [$macro getName]/A_DOUT*] -endpoints_only -flat] {
            set register_clock [sta::find_pin [get_full_name [get_cells -of_objects $endpoint]]/CLK]
            if {$register_clock eq "NULL" || $register_clock eq ""} continue
            set register_arrivals [::clock_arrival::at_vertex [lindex [$register_clock vertices] 0] rise]
            if {[dict exists $register_arrivals $clock_port $corner]} {
                lappend captures [sta::time_sta_ui [dict get $register_arrivals $clock_port $corner]]
            }
        }
        if {![llength $captures]} continue
        set lead [expr {[tcl::mathfunc::min {*}$captures] - $arrival}]
        if {$lead - $::eco_sram_lead > $eco_leaf_step} { lappend early sram_clock_$index $lead }
    }
    return $early
}
# The worst setup slack of the paths that the cells of a leaf's loads launch, in ns
proc launch_slack {loads} {
    set worst 1e9
    foreach pin $loads {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter direction==output] {
            set slack [get_property $output slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
# Pins over eco_data_pin_slew on the wires last extracted, where the level sets it and any pin is over the slew
# limit. The repair judges slews on the global routes, which read lower: in run part_power_trial_2 one net's
# driver and load stayed at 1.002 and 1.004 ns on the extracted wires through three rounds, and sign-off failed
# both against its 1 ns limit.
proc data_pin_misses {} {
    if {![info exists ::eco_data_pin_slew] || ![sta::max_slew_violation_count]} { return {} }
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $::eco_data_pin_slew} { lappend pins $pin }
    }
    return $pins
}
proc misses {} {
    lassign [sram_pin_misses] inputs outputs
    set counts [dict create slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] setup [sta::endpoint_violation_count max] \
        hold [sta::endpoint_violation_count min] sram [expr {[llength $inputs] + [llength $outputs]}] \
        clock [llength [clock_pin_misses]]]
    if {[info exists ::eco_leaf_window]} {
        dict set counts skew [expr {[llength [early_leaves]] / 2 + [llength [early_srams]] / 2}]
    }
    return $counts
}
proc report_misses {title counts} {
    set text [join [lmap {key value} $counts {expr {"$key $value"}}] {, }]
    puts [format "eco: %s: %s; WNS %.3f ns, hold %.3f ns" $title $text [sta::worst_slack -max] [sta::worst_slack -min]]
}
proc total {counts} {
    return [tcl::mathop::+ {*}[dict values $counts]]
}
# Router markers in a detailed route's report. Each is a short or spacing miss that sign-off's routing and DRC
# checks fail on, so a round is judged on its markers first and on the other misses after. In run top_final_5 the
# rounds were judged on the other misses alone, and the ECO kept a round whose detailed route ended with 320
# markers where the routed database had 11.
proc router_markers {report} {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set stream [open $report]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
# True when counts and markers b beat a: fewer markers, or as many and fewer misses of the limits, or as many of
# those too and fewer early leaves and SRAM clocks
proc limit_misses {counts} {
    return [total [dict remove $counts skew]]
}
proc better {markers_b counts_b markers_a counts_a} {
    if {$markers_b != $markers_a} {
        return [expr {$markers_b < $markers_a}]
    }
    if {[limit_misses $counts_b] != [limit_misses $counts_a]} {
        return [expr {[limit_misses $counts_b] < [limit_misses $counts_a]}]
    }
    return [expr {[total $counts_b] < [total $counts_a]}]
}

# Repeat repair, reroute and extraction until nothing is over a limit or a round gains nothing. Each round
# judges slews and loads on the wires extracted after the round before, and its database is kept only if it
# has fewer misses.
set counts [misses]
set best_markers [router_markers $build/logs/6_route_drc.rpt]
report_misses "routed, $best_markers router markers" $counts
set best_round 0
set best_counts $counts
for {set round 1} {$round <= $eco_rounds && [total $best_counts]} {incr round} {

    # Note where every cell stands, to find the nets that the repair touches
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Find the SRAM pins and clock pins over their thresholds before any edit
    lassign [sram_pin_misses] sram_inputs sram_outputs
    set slow_clock_pins [clock_pin_misses]
    set slow_data_pins [data_pin_misses]

    # Repair on the extracted parasitics, with margins for sign-off's wider RC spread
    remove_fillers
    global_route -start_incremental

    # Delay each gated branch of late_clock_gates by a chain of buffers right after its gate
    set gate_index 0
    foreach {gate count} [expr {$round == 1 ? $late_clock_gates : {}}] {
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
    # Delay each leaf of the router clock that comes more than eco_leaf_window before the late end of the level's
    # registers, by a chain of buffers at its driver sized to bring it to the middle of the window, and each SRAM
    # clock that leads its earliest read register by more than its lead and a buffer, by one buffer in front of
    # its clock buffer. The tree stage balances on placement estimates, which put the partition's leaves up to
    # 0.18 ns early and 0.40 ns late on the routed wires in run part_trial_3, against its 0.3 ns window.
    set delayed 0
    set delay_buffers 0
    set held_leaves 0
    if {[info exists eco_leaf_window]} {
        # Only the loads that end on the leaf go behind the chain: a register that hangs on an inner net of the tree
        # shares it with tree buffers, whose branches would be delayed with it
        foreach {name gap} [early_leaves] {
            set net [get_nets $name]
            set driver [get_pins -quiet -of_objects $net -filter direction==output]
            if {$driver eq ""} continue
            set count [expr {max(1, min($eco_leaf_stages, round(($gap - $eco_leaf_window / 2) / $eco_leaf_step)))}]
            set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] {dbu $value}]
            set loads [leaf_loads $net]
            # A leaf whose cells launch a path with little setup slack is delayed only as far as that slack allows,
            # keeping eco_leaf_setup_slack, where the level sets it
            if {[info exists eco_leaf_setup_slack]} {
                set slack [launch_slack $loads]
                set allowed [expr {int(floor(($slack - $eco_leaf_setup_slack) / $eco_leaf_step))}]
                if {$allowed < $count} {
                    puts [format "eco: %s launches a path with %.3f ns of setup slack, %d of %d delay buffers" \
                        $name $slack [expr {max(0, $allowed)}] $count]
                    incr held_leaves
                    if {$allowed <= 0} continue
                    set count $allowed
                }
            }
            for {set stage 0} {$stage < $count} {incr stage} {
                insert_buffer -net $net -buffer_cell [lindex $clock_buffers 1] -load_pins $loads -location $location \
                    -buffer_name clock_eco_delay_${round}_${delayed}_$stage -net_name clock_eco_delay_net_${round}_${delayed}_$stage
                # The next buffer goes in front of this one, which now drives the registers
                set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter direction==output]]
                set loads [get_pins -of_objects $buffer -filter direction==input]
                incr delay_buffers
            }
            incr delayed
        }
        foreach {name lead} [early_srams] {
            set buffer [$block findInst $name]
            set count [expr {max(1, min($eco_leaf_stages, round(($lead - $eco_sram_lead) / $eco_leaf_step)))}]
            for {set stage 0} {$stage < $count} {incr stage} {
                set input [[$buffer findITerm A] getNet]
                insert_buffer -net [get_nets [$input getName]] -buffer_cell [lindex $clock_buffers 1] \
                    -load_pins [get_pins $name/A] -location [lmap value [$buffer getLocation] {dbu $value}] \
                    -buffer_name clock_eco_sram_delay_${round}_${name}_$stage -net_name clock_eco_sram_delay_net_${round}_${name}_$stage
                incr delay_buffers
            }
            puts [format "eco: %s led its earliest read register by %.3f ns, %d buffers more" $name $lead $count]
        }
        puts "eco: round $round, $delayed early leaves delayed, $delay_buffers delay buffers, $held_leaves held back for setup"
    }

    # Stop at a round whose repair fails, and keep the best round saved before it. The top's repair stopped in a
    # third round with RSZ-0074 on a net that no earlier round had touched.
    unset_case_analysis [get_ports test_mode]
    if {[catch {
        repair_design -slew_margin $repair_slew_margin -cap_margin 20
        set_case_analysis 0 [get_ports test_mode]
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
        repair_timing -hold -hold_margin $eco_hold_margin
    } message]} {
        puts "eco: round $round stopped in its repair: $message"
        break
    }

    # Buffer the SRAM pins found over their thresholds beside the macro. An input gets a buffer of its own at the
    # pin, and an output a buffer at the pin that takes all its loads.
    set macro_pin_index 0
    foreach pin [concat $sram_inputs $sram_outputs] {
        set sta_net [get_nets -of_objects $pin]
        set loads [expr {$pin in $sram_inputs ? [list $pin] : [get_pins -of_objects $sta_net -filter direction==input]}]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
            -buffer_name macro_pin_buffer_${round}_$macro_pin_index -net_name macro_pin_net_${round}_$macro_pin_index
        puts "eco: buffered [get_full_name $pin] at $location"
        incr macro_pin_index
    }

    # Take the driver of each pin found over eco_data_pin_slew to the next larger size of its cell, once a round
    set strengthened 0
    set handled {}
    foreach pin $slow_data_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter direction==output]
        if {[llength $driver] != 1} continue
        set cell [get_cells -quiet -of_objects $driver]
        if {$cell eq "" || [get_full_name $cell] in $handled} continue
        lappend handled [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} continue
        set stronger {}
        foreach lib_cell [get_lib_cells -quiet */${base}_*] {
            set name [get_name $lib_cell]
            if {$name in $eco_dont_use || ![regexp {_([0-9]+)$} $name -> other] || $name ne "${base}_$other"} continue
            if {$other > $size} { lappend stronger [list $other $name] }
        }
        if {![llength $stronger]} {
            puts "eco: [get_full_name $cell] ($master) has no larger size for [get_full_name $pin]"
            continue
        }
        set next [lindex [lsort -integer -index 0 $stronger] 0 1]
        replace_cell [get_full_name $cell] $next
        puts [format "eco: %s from %s to %s for %s at %.3f ns" [get_full_name $cell] $master $next [get_full_name $pin] \
            [get_property $pin slew_max]]
        incr strengthened
    }

    # Strengthen the clock buffer in front of each clock pin found over its threshold, or split the loads of a
    # buffer that is already the strongest
    # Each driver is treated once a round, for the first of its pins over the threshold: a second pin of the same
    # leaf split the driver just strengthened, and put a second buffer in front of a port register in run
    # part_final_8
    set upsized 0
    set handled {}
    foreach pin $slow_clock_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set driver [get_pins -quiet -of_objects $net -filter direction==output]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] in $handled} continue
        lappend handled [get_full_name $cell]
        set master [get_property $cell ref_name]
        set next [lsearch -exact $clock_buffers $master]
        set loads [get_pins -of_objects $net -filter direction==input]
        if {$next < 0 || $next == [llength $clock_buffers] - 1} {
            # Behind a clock gate, which comes in one strength only, or the strongest buffer, hang the half of the
            # loads that lies furthest from the driver on a new buffer among them
            set origin [[sta::sta_to_db_inst $cell] getLocation]
            set ranked [lsort -real -index 0 [lmap load $loads {
                set location [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation]
                list [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}] $load
            }]]
            set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
            if {$next < 0} { set far $loads }
            set xs [lmap load $far {lindex [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] 0}]
            set ys [lmap load $far {lindex [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] 1}]
            set location [list [dbu [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]] [dbu [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]]
            insert_buffer -net $net -buffer_cell [lindex $clock_buffers end-1] -load_pins $far -location $location \
                -buffer_name clock_pin_buffer_${round}_$upsized -net_name clock_pin_net_${round}_$upsized
            puts "eco: [llength $far] loads of [get_full_name $cell] on a new buffer for [get_full_name $pin]"
        } else {
            replace_cell [get_full_name $cell] [lindex $clock_buffers [expr {$next + 1}]]
            puts "eco: [get_full_name $cell] to [lindex $clock_buffers [expr {$next + 1}]] for [get_full_name $pin]"
        }
        incr upsized
    }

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
    puts "eco: round $round, [llength $sram_inputs] SRAM inputs and [llength $sram_outputs] outputs buffered,\
        $upsized clock drivers strengthened or split, $strengthened drivers of slow pins strengthened,\
        [dict size $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file $build/logs/6_eco_congestion.rpt -allow_congestion

    # Route the changes, fill and connect the supplies
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set route_args [list -output_drc $build/logs/6_eco_${round}_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    detailed_route {*}$route_args

    # Repair antennas that the new routes break
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        remove_fillers
        # The ECO's global route allowed congestion, and guides that the antenna repair marks congested stop the
        # detailed router (DRT-0352)
        repair_antennas -iterations 1 -allow_congestion
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route {*}$route_args
    }
    check_antennas -report_file $build/logs/6_eco_${round}_antennas.rpt

    # Extract the round's wires in a session of their own and count again. A second extraction in this session
    # read the decay stage 0.85 ns slower than the same database extracted alone.
    save_stage 6_eco_$round
    set ::env(PSR_STAGE) 6_eco_$round
    exec openroad -threads 4 -no_splash -exit flow/extract.tcl >$build/logs/6_eco_${round}_extract.log 2>@1
    time_routed_wires 6_eco_$round
    set counts [misses]
    set markers [router_markers $build/logs/6_eco_${round}_drc.rpt]
    report_misses "round $round, $markers router markers" $counts
    if {![better $markers $counts $best_markers $best_counts]} {
        puts "eco: round $round gained nothing"
        break
    }
    set best_round $round
    set best_counts $counts
    set best_markers $markers
}

# Keep the round with the fewest misses, or the routed database where no round reduced them
if {$best_round == 0} {
    set kept [list 6_route.odb 6_route_max.spef 6_route_min.spef logs/6_route_drc.rpt logs/6_route_antennas.rpt]
} else {
    set kept [list 6_eco_$best_round.odb 6_eco_${best_round}_max.spef 6_eco_${best_round}_min.spef \
        logs/6_eco_${best_round}_drc.rpt logs/6_eco_${best_round}_antennas.rpt]
}
foreach source $kept target {6_eco.odb 6_eco_max.spef 6_eco_min.spef logs/6_eco_drc.rpt logs/6_eco_antennas.rpt} {
    file copy -force $build/$source $build/$target
}
puts "eco: kept [expr {$best_round ? "round $best_round" : "the routed database"}] with $best_markers router markers,\
    [join [lmap {key value} $best_counts {expr {"$key $value"}}] {, }]"
