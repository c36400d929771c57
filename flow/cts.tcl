# Clock tree

set psr_corners {slow_1p08V_125C_eol fast_1p32V_m40C_eol}
source flow/common.tcl
load_stage $build/4_place.odb
# Give TopMetal1 its LEF resistance and capacitance, which the platform's wire models leave out
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_false_path -setup -from [get_ports scan_en]

proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

# Find the clock port and the side that it enters from
set port [$block findBTerm $clock_port]
set root_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [dbu [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [dbu [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {dbu $value}] core_left core_bottom core_right core_top
set die [$block getDieArea]
set horizontal [expr {[$pin_box xMin] <= [$die xMin] || [$pin_box xMax] >= [$die xMax]}]

# Put a buffer on the trunk line at a legal site, fixed so that legalization moves the logic around it
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[um $y] >= [$box yMin] && [um $y] < [$box yMax]} { return $row }
    }
    error "cts: no row at y $y"
}
proc place_buffer {name master x y} {
    set row [row_at $y]
    set site [expr {[[$row getSite] getWidth]}]
    set row_box [$row getBBox]
    set x [expr {max([$row_box xMin], min([$row_box xMax] - [$master getWidth], round([um $x] / double($site)) * $site))}]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}
proc drive {inst net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Lay the trunk along the entry edge's normal, through the clock pin for a side entry and offset along the spine
# for an entry from the south
if {$horizontal} {
    set line $pin_y
    set low $core_left
    set high $core_right
    set root_at [expr {$pin_x > $core_right ? $core_right - 20.0 : $core_left + 20.0}]
} else {
    set line [expr {$pin_x + $trunk_offset}]
    set low $core_bottom
    set high $core_top
    set root_at [expr {$pin_y < $core_bottom + 1 ? $core_bottom + 10.0 : $core_top - 10.0}]
}
proc point {along} {
    global horizontal line
    return [expr {$horizontal ? [list $along $line] : [list $line $along]}]
}
puts [format "cts: trunk on %s %s at %.2f um from %.0f to %.0f um" $trunk_layer \
    [expr {$horizontal ? "across the core at y" : "up the spine at x"}] $line $low $high]

# Take the clock pins of hardened blocks off the clock net, for legs from the trunk at their height
set legs {}
foreach iterm [$root_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] || [$master getName] in $macros} continue
    set box [$iterm getBBox]
    set key [expr {$horizontal ? round([dbu [$box xMin]]) : round([dbu [$box yMin]])}]
    dict lappend legs $key $iterm
    $iterm disconnect
}

# Build the stock tree from every clock port, so that the gates' branches are balanced against the free ones
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $leaf_cluster_diameter \
    -distance_between_buffers $root_buffer_distance -balance_levels -apply_ndr none
report_cts

# Walk the router clock's tree down from the port to the first level with a branch for each tap
proc tree_buffer {iterm} {
    global clock_buffers
    set inst [$iterm getInst]
    return [expr {[$iterm isInputSignal] && [regexp {^(clkbuf|delaybuf)} [$inst getName]] && [[$inst getMaster] getName] in $clock_buffers}]
}
set upper_nets [list $root_net]
set upper_buffers {}
set level_nets [list $root_net]
while 1 {
    set branches {}
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            if {[tree_buffer $iterm]} { lappend branches [$iterm getInst] }
        }
    }
    if {[llength $branches] >= $trunk_taps || ![llength $branches]} break
    set level_nets [lmap inst $branches {[$inst findITerm X] getNet}]
    lappend upper_buffers {*}$branches
    lappend upper_nets {*}$level_nets
}
puts "cts: grafting the trunk onto [llength $branches] branches below [llength $upper_buffers] upper buffers"

# Drive the trunk from a root buffer beside the port, and through a centre buffer where the trunk splits
set buffer_master [$db findMaster $trunk_cell]
set root [place_buffer clock_trunk_root $buffer_master {*}[point $root_at]]
set trunk [drive $root clock_trunk]
set feed $trunk
if {$trunk_split} {
    set centre [place_buffer clock_trunk_centre $buffer_master {*}[point [expr {($low + $high) / 2}]]]
    [$centre findITerm A] connect $trunk
    set feed [drive $centre clock_trunk_branch]
}

# Space the taps evenly along the trunk
set taps {}
set tap_step [expr {($high - $low) / $trunk_taps}]
for {set index 0} {$index < $trunk_taps} {incr index} {
    set along [expr {$low + ($index + 0.5) * $tap_step}]
    set tap [place_buffer clock_tap_$index $buffer_master {*}[point $along]]
    [$tap findITerm A] connect $feed
    lappend taps [list $along [drive $tap clock_tap_net_$index]]
}
proc nearest_tap {iterm} {
    global taps horizontal
    set box [$iterm getBBox]
    set along [dbu [expr {$horizontal ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    return [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $along)}] [lindex $tap 1]}]] 0 1]
}

# Hang the branches and any sink of the upper levels on the nearest tap, and remove the upper levels
set moved 0
foreach net $upper_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $upper_buffers} continue
        set tap [nearest_tap $iterm]
        $iterm disconnect
        $iterm connect $tap
        if {[$iterm getInst] ni $branches} { incr moved }
    }
}
foreach inst $upper_buffers {
    odb::dbInst_destroy $inst
}
foreach net [lrange $upper_nets 1 end] {
    odb::dbNet_destroy $net
}
[$root findITerm A] connect $root_net
puts "cts: $moved sinks of the upper levels moved to taps"
foreach tap $taps {
    set net [lindex $tap 1]
    puts "cts: [$net getName] at [format %.0f [lindex $tap 0]] um feeds [expr {[llength [$net getITerms]] - 1}] branches and sinks"
}

# Feed each row of hardened blocks from a leg buffer on the trunk
set leg_nets {}
set index 0
foreach key [lsort -integer [dict keys $legs]] {
    set leg [place_buffer clock_leg_$index $buffer_master {*}[point $key]]
    [$leg findITerm A] connect $feed
    set net [drive $leg clock_trunk_leg_$index]
    lappend leg_nets $net
    foreach iterm [dict get $legs $key] {
        $iterm connect $net
    }
    puts "cts: leg $index at [format %.0f $key] um to [llength [dict get $legs $key]] block clock pins"
    incr index
}

# Keep the trunk as built and give its nets the double-width rule
source build/grade/clock_trunk_ndr.tcl
set trunk_nets [concat [list $trunk] [expr {$trunk_split ? [list $feed] : {}}] $leg_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_cells -quiet {clock_trunk_* clock_tap_* clock_leg_*}]

proc compare_x {a b} {
    return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

# Split any tree buffer that drives more than the fanout limit, as the tool leaves some gate roots at 16
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]
    if {[llength $loads] <= $leaf_cluster_size} continue
    set half [lrange [lsort -command compare_x $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $clock_buffers end] \
        -load_pins [lmap iterm $half {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    puts "cts: split [$inst getName], which drove [llength $loads] loads"
}

# Connect the supplies of the new buffers and legalize the tree around the trunk buffers
global_connect
detailed_placement

# Time the built tree, whose port budgets now follow the registers' mean arrival
set clock_tree_built 1
read_sdc flow/$level.sdc
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
catch {report_clock_latency -include_internal_latency}
puts [format "cts: before repair WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair setup, then hold at both aged corners, then legalize
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew
catch {report_clock_latency -include_internal_latency}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "cts: WNS %.3f ns, TNS %.3f ns, hold %.3f ns at %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [join $psr_corners { and }]]

save_stage 5_cts
