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
# Rows are split around hardened blocks, so the row has to hold x as well as y
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[um $y] >= [$box yMin] && [um $y] < [$box yMax] && [um $x] >= [$box xMin] && [um $x] < [$box xMax]} {
            return $row
        }
    }
    error "cts: no row at ($x, $y)"
}
proc place_buffer {name master x y} {
    set row [row_at $x $y]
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

# Take the SRAM clock pins off the clock net too. The tree builder balances them against the registers with chains
# of delay buffers, which clock an SRAM after the register that takes its read data.
set sram_clocks {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ni $macros} continue
    lappend sram_clocks $iterm
    $iterm disconnect
}

# Move a clock gate that stands across an SRAM from the centre of the registers that it clocks to that centre, so
# that its branch needs no crossing. A gate whose registers lie on both sides stays, as the trace increment's gate
# below the upper trace bank does; it moved no gate in run part_final_11.
set gate_srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macros ? [$inst getBBox] : [continue]}}]
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] gate_x gate_y
    foreach box $gate_srams {
        if {(($gate_x < [$box xMin] || $gate_x > [$box xMax]) && ($x < [$box xMin] || $x > [$box xMax]))
            || !(($gate_y <= [$box yMin] && $y >= [$box yMax]) || ($gate_y >= [$box yMax] && $y <= [$box yMin]))} continue
        $inst setLocation $x $y
        puts [format "cts: %s moved to the centre of its %d registers at (%.1f, %.1f) um, across an SRAM from (%.1f, %.1f) um" \
            [$inst getName] [llength $xs] [dbu $x] [dbu $y] [dbu $gate_x] [dbu $gate_y]]
        incr gates_moved
        break
    }
}
if {$gates_moved} {
    detailed_placement
}
puts "cts: $gates_moved clock gates moved to their registers"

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
# The SRAM that a clock net from the trunk line straight to a point would cross, the one nearest the line, or
# nothing. Only a trunk laid across the core has rows beyond an SRAM, and a net crosses an SRAM only upright.
set trunk_srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macros ? [$inst getBBox] : [continue]}}]
proc sram_across {x y} {
    global horizontal line trunk_srams
    if {!$horizontal} { return "" }
    set crossed ""
    set nearest 0
    foreach box $trunk_srams {
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu $value}] left bottom right top
        if {$x < $left || $x > $right || $bottom < min($y, $line) || $top > max($y, $line)} continue
        set distance [expr {min(abs($bottom - $line), abs($top - $line))}]
        if {$crossed eq "" || $distance < $nearest} {
            set crossed $box
            set nearest $distance
        }
    }
    return $crossed
}
# The tap of the rows beyond an SRAM: a tap on the trunk line above or below the open column beside the SRAM,
# where the route stage would split a net that crosses it, made when first asked for. Its net runs down the
# column, so the branches beyond the SRAM hang at a tap's depth like every other branch. Hung on a tap on the
# line, the rows below the upper trace bank got their clock through a crossing buffer that the tree's balance
# never saw, and their registers came up to 0.48 ns later on the routed wires than the tree had them in run
# part_final_10.
set region_taps {}
proc region_tap {box} {
    global region_taps taps feed buffer_master line
    if {[dict exists $region_taps $box]} {
        return [dict get $region_taps $box]
    }
    set column [crossing_column [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]] \
        [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]]
    if {![llength $column]} {
        dict set region_taps $box ""
        return ""
    }
    set along [lindex $column 0]
    set index [llength $taps]
    set tap [place_buffer clock_tap_$index $buffer_master $along $line]
    [$tap findITerm A] connect $feed
    set net [drive $tap clock_tap_net_$index]
    lappend taps [list $along $net]
    dict set region_taps $box $net
    puts [format "cts: clock_tap_net_%d at %.0f um for the rows beyond the SRAM at y %.0f to %.0f um" $index $along \
        [dbu [$box yMin]] [dbu [$box yMax]]]
    return $net
}
proc nearest_tap {iterm} {
    global taps horizontal sram_region_taps
    set box [$iterm getBBox]
    if {[info exists sram_region_taps] && $sram_region_taps} {
        set sram [sram_across [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {$sram ne ""} {
            set net [region_tap $sram]
            if {$net ne ""} { return $net }
        }
    }
    set along [dbu [expr {$horizontal ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    return [lindex [lsort -real -index 0 [lmap tap $taps {
        expr {[lindex $tap 1] in [dict values $::region_taps] ? [continue] : [list [expr {abs([lindex $tap 0] - $along)}] [lindex $tap 1]]}
    }]] 0 1]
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

# Delay the whole tree by root_delay_stages buffers between the clock port and the root, so that the level's
# registers meet those of the level around it (root_delay_stages in the partition's settings).
if {[info exists root_delay_stages]} {
    for {set stage 0} {$stage < $root_delay_stages} {incr stage} {
        insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $trunk_cell -load_pins [get_pins clock_trunk_root/A] \
            -location [point [expr {$root_at + ($root_at > ($low + $high) / 2 ? -1 : 1) * 15.0 * ($stage + 1)}]] \
            -buffer_name clock_root_delay_$stage -net_name clock_root_delay_net_$stage
    }
    puts "cts: $root_delay_stages delay buffers in front of the root"
}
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

# Drive the clock pins of each SRAM from its nearest tap through one buffer in front of the pins
set sram_master [$db findMaster $sram_clock_cell]
set sram_pins {}
foreach iterm $sram_clocks {
    dict lappend sram_pins [$iterm getInst] $iterm
}
set index 0
dict for {macro iterms} $sram_pins {
    set xs [lmap iterm $iterms {set box [$iterm getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
    set box [[lindex $iterms 0] getBBox]
    set macro_box [$macro getBBox]
    set x [dbu [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y - [dbu [$macro_box yMin]] < [dbu [$macro_box yMax]] - $y} {
        set y [expr {[dbu [$macro_box yMin]] - $sram_clock_reach}]
    } else {
        set y [expr {[dbu [$macro_box yMax]] + $sram_clock_reach}]
    }
    set buffer [odb::dbInst_create $block $sram_master sram_clock_$index]
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    set tap [nearest_tap [$buffer findITerm A]]
    [$buffer findITerm A] connect $tap
    set net [drive $buffer sram_clock_net_$index]
    foreach iterm $iterms {
        $iterm connect $net
    }
    puts "cts: [llength $iterms] clock pins of [$macro getName] on sram_clock_$index from [$tap getName]"
    incr index
}

# Connect the supplies of the trunk buffers now, since global_connect skips cells marked dont_touch
global_connect

# Keep the trunk as built and give its nets the double-width rule
source build/grade/clock_trunk_ndr.tcl
set trunk_nets [concat [list $trunk] [expr {$trunk_split ? [list $feed] : {}}] $leg_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
set_dont_touch [get_cells -quiet {clock_trunk_* clock_tap_* clock_leg_* clock_root_delay_*}]

proc compare_x {a b} {
    return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

# Split the loads of any tree buffer that drives more than the fanout limit among new buffers, as the tool leaves
# some gate roots at 16
set crowded {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] - 1 > $leaf_cluster_size} { lappend crowded $inst }
}
set index 0
foreach inst $crowded {
    set net [[$inst findITerm X] getNet]
    set loads [lsort -command compare_x [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm X]]]
    set groups [expr {([llength $loads] + $leaf_cluster_size - 1) / $leaf_cluster_size}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $clock_buffers end] \
            -load_pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
            -buffer_name clock_split_$index -net_name clock_split_net_$index
        incr index
    }
    puts "cts: split the [llength $loads] loads of [$inst getName] among $groups buffers"
}

# Split every leaf whose clock pins lie on two sides of a macro, one buffer for each side, so that no leaf wire
# crosses a macro. A leaf across a trace bank gave its far registers 166 ps of clock slew at the typical corner
# in run part_final_5 (limit 150 ps). The pins across the macro from the leaf's driver, above it for a driver
# below or the reverse, get their buffer in the open column beside the macro where the route stage would put its
# crossing buffer, so that the leaf net no longer crosses and the route stage adds none. A buffer at their own
# centre hung behind that crossing buffer: two buffers and a detour put six port registers 0.60 ns after the mean
# in run part_final_7 (limit 0.5 ns). A leaf whose pins all lie across the macro gets the column buffer too, here
# rather than in the route stage, so that the leaf balance below counts it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
# Only an SRAM has the route stage's crossing column; a hardened block keeps a buffer at each side's centre
set sram_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macros ? [$inst getBBox] : [continue]}}]
proc macro_side {box x y} {
    if {$y >= [$box yMax]} { return above }
    if {$y <= [$box yMin]} { return below }
    if {$x <= [$box xMin]} { return left }
    if {$x >= [$box xMax]} { return right }
    return inside
}
set index 0
set columns 0
set promoted 0
set climbed 0
foreach net [lsort -dictionary [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]] {
    set net [$block findNet $net]
    if {$net eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {![llength $sinks]} continue
    if {[llength [lmap iterm $sinks {
        set inst [$iterm getInst]
        expr {[regexp {^(clkbuf|delaybuf|clock_)} [$inst getName]] || [[$inst getMaster] isBlock] ? 1 : [continue]}
    }]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^clock_(trunk|tap|leg)} [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set all_xs [concat $xs $driver_x]
    set all_ys [concat $ys $driver_y]
    foreach box $macro_boxes {
        if {[tcl::mathfunc::max {*}$all_xs] <= [$box xMin] || [tcl::mathfunc::min {*}$all_xs] >= [$box xMax]
            || [tcl::mathfunc::max {*}$all_ys] <= [$box yMin] || [tcl::mathfunc::min {*}$all_ys] >= [$box yMax]} continue
        set sides {}
        foreach iterm $sinks x $xs y $ys {
            dict lappend sides [macro_side $box $x $y] $iterm
        }
        set driver_side [macro_side $box $driver_x $driver_y]
        set far_side [dict get {above below below above left {} right {} inside {}} $driver_side]
        set column {}
        if {$far_side ne "" && [dict exists $sides $far_side] && $driver_x >= [$box xMin] && $driver_x <= [$box xMax]
            && $box in $sram_boxes} {
            set far_xs [concat $driver_x [lmap iterm [dict get $sides $far_side] {lindex [[$iterm getInst] getLocation] 0}]]
            set column [crossing_column [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]] \
                [dbu [expr {[tcl::mathop::+ {*}$far_xs] / [llength $far_xs]}]]]
        }
        if {![llength $column]} { set far_side "" }
        if {[dict size $sides] < 2 && $far_side eq ""} continue
        # The driver keeps the pins on its own side. Each other side gets a buffer, fed from the driver's own input
        # where that net has room under the fanout limit, so that its pins stay at the depth of the rest of the
        # tree. A buffer for every side behind the driver put the trace unit's decay stage registers 0.13 to 0.23 ns
        # after the arrival that 98% of the partition's registers reach, in the tree stage of run part_final_10.
        set driver_inst [$driver getInst]
        set net_name [$net getName]
        # A net that a clock gate drives takes no more loads: the gate comes in one strength only, and its output
        # reached 0.91 ns of slew with two side buffers on it in run part_trial_3
        set parent ""
        if {[regexp {^(clkbuf|delaybuf|clock_split)} [$driver_inst getName]] && [[$driver_inst getMaster] getName] in $clock_buffers} {
            set parent [[$driver_inst findITerm A] getNet]
            set upper [$parent getFirstOutput]
            if {$upper eq "NULL" || [[[$upper getInst] getMaster] getName] ni $clock_buffers} {
                set parent ""
            }
        }
        set kept 0
        set behind 0
        dict for {side iterms} $sides {
            if {$side eq $driver_side && $side ne $far_side} {
                set kept 1
                continue
            }
            if {$side eq $far_side} {
                set location $column
                incr columns
            } else {
                set side_xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
                set side_ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
                set location [list [dbu [expr {[tcl::mathop::+ {*}$side_xs] / [llength $side_xs]}]] \
                    [dbu [expr {[tcl::mathop::+ {*}$side_ys] / [llength $side_ys]}]]]
            }
            insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $clock_buffers end-1] \
                -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
                -location $location -buffer_name clock_side_$index -net_name clock_side_net_$index
            # The far side's buffer climbs one level more where that net has room, since the detour through the
            # column costs about a buffer's delay: fed from the driver's input, the decay stage's registers beyond the
            # bank still came 0.2 ns after the arrival that 98% of the registers reach, in the tree stage of run
            # part_trial_2
            set feed_net $parent
            if {$side eq $far_side && $parent ne ""} {
                set upper [$parent getFirstOutput]
                if {[regexp {^(clkbuf|delaybuf|clock_split)} [[$upper getInst] getName]]} {
                    set grandparent [[[$upper getInst] findITerm A] getNet]
                    set top_driver [$grandparent getFirstOutput]
                    if {$top_driver ne "NULL" && [[[$top_driver getInst] getMaster] getName] in $clock_buffers
                        && [llength [$grandparent getITerms]] - 1 < $leaf_cluster_size} {
                        set feed_net $grandparent
                    }
                }
            }
            if {$feed_net ne "" && [llength [$feed_net getITerms]] - 1 < $leaf_cluster_size} {
                # The new buffer is the driver of the side's pins now
                set input [[[[[lindex $iterms 0] getNet] getFirstOutput] getInst] findITerm A]
                $input disconnect
                $input connect $feed_net
                incr promoted
                if {$feed_net ne $parent} { incr climbed }
            } else {
                incr behind
            }
            incr index
        }
        # A driver left with no load goes
        if {!$kept && !$behind} {
            set output [[$driver_inst findITerm X] getNet]
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $output
        }
        puts "cts: split $net_name across a macro into [dict size $sides] sides[expr {$far_side ne "" ? ", the far side at the crossing column" : ""}][expr {$kept ? ", the near side kept on its driver" : ""}], $behind behind the driver"
        break
    }
}
puts "cts: $index side buffers, $columns of them in a crossing column, $promoted fed from above the driver, $climbed of them two levels up"

# Hang a tree buffer that stands across an SRAM from its driver on the nearest tap instead, where the tap does not
# stand across that SRAM too. Split by the route stage's crossing buffer, the branch from below the maps to the
# chip-link strip above them came a buffer and a detour late, and put 30 port registers up to 0.97 ns after the
# mean in run top_final_5 (limit 0.5 ns). From a tap the branch comes early, which the leaf balance below evens out.
# A clock gate's clock pin moves the same way. Legalize first, since the tree builder leaves buffers over an SRAM
# that legalization then puts on one side of it: found unlegalized, two nets of the partition's tree that crossed
# the upper trace bank once legalized were split only in the route stage, and their registers came up to 0.35 ns
# later on the routed wires than this stage had them in run part_trial_2.
global_connect
detailed_placement
set rehung 0
if {[info exists crossing_branches_to_taps] && $crossing_branches_to_taps} {
    foreach box $sram_boxes {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [regexp {^clock_(trunk|tap|leg)} [[$driver getInst] getName]]} continue
            lassign [[$driver getInst] getLocation] x y
            if {$x < [$box xMin] || $x > [$box xMax] || ($y > [$box yMin] && $y < [$box yMax])} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {![regexp {^(clkbuf|delaybuf|clock_)} [[$iterm getInst] getName]]
                    && ![string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                if {$load_x < [$box xMin] || $load_x > [$box xMax]} continue
                if {!(($y <= [$box yMin] && $load_y >= [$box yMax]) || ($y >= [$box yMax] && $load_y <= [$box yMin]))} continue
                set tap [nearest_tap $iterm]
                if {[llength [$tap getITerms]] - 1 >= $leaf_cluster_size} continue
                set tap_driver [[$tap getFirstOutput] getInst]
                lassign [$tap_driver getLocation] tap_x tap_y
                if {$tap_x >= [$box xMin] && $tap_x <= [$box xMax]
                    && (($tap_y <= [$box yMin] && $load_y >= [$box yMax]) || ($tap_y >= [$box yMax] && $load_y <= [$box yMin]))} continue
                $iterm disconnect
                $iterm connect $tap
                puts "cts: [[$iterm getInst] getName] moved across an SRAM from [[$driver getInst] getName] to [$tap getName]"
                incr rehung
            }
        }
    }
}
puts "cts: $rehung tree buffers and clock gates across an SRAM moved to a tap"

# Split every other clock net that would cross an SRAM at a buffer in the open column beside it, here rather than
# in the route stage, so that the balance below counts the buffer and the detour. Split in the route stage, four
# nets of the partition's tree, a trunk tap among them, put their registers up to 0.48 ns later than the tree had
# them in run part_final_10, where the registers spread over 0.87 ns on the routed wires against 0.54 ns here.
set crossings [split_sram_crossings CLOCK clock_crossing]
puts "cts: $crossings clock nets split beside the SRAMs"

# Connect the supplies of the new buffers and legalize the tree around the trunk buffers
global_connect
detailed_placement

# Time the built tree, whose port budgets now follow the registers' mean arrival
set clock_tree_built 1
read_sdc flow/$level.sdc
set_false_path -setup -from [get_ports scan_en]
# Time the clock nets below the trunk with clock_wire_layer's resistance and capacitance, where the level sets it.
# The platform's clock wire model read the top's branch nets 0.18 ns slower than the extracted wires of run
# release_1_3 against the partitions' clock pins, with a spread of 0.054 ns over the leaves. Metal4's model read
# them within 0.014 ns, with a spread of 0.018 ns, though the routed nets lie mostly on Metal2 and Metal3 with their
# long runs on Metal5 and TopMetal1.
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement

# Take each tree buffer of the largest size that drives less than clock_downsize_load down to clock_downsize_cell,
# ahead of the leaf balance, which then evens out the small change in delay. The tree builder takes the largest cell
# of the buffer list for nearly every tree buffer, light loads too: in the tree stage of run release_1_2, 390 of the
# partition's 479 sg13g2_buf_16 drove under 60 fF, and the full-rate ones drew 3.3 of its 5.7 mW on the workload
# run (run record power_1_2). At the aged slow corner a sg13g2_buf_8 is 13 ps slower at 40 fF and 24 ps at 80 fF,
# and it halves the load on its driver.
if {[info exists clock_downsize_load]} {
    set downsized 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf|clock_split|clock_side|clock_crossing)} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne [lindex $clock_buffers end]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        if {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] > $clock_downsize_load * 1e-12} continue
        replace_cell [$inst getName] $clock_downsize_cell
        incr downsized
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $downsized tree buffers under [format %.0f [expr {$clock_downsize_load * 1e3}]] fF taken to $clock_downsize_cell"
}

# Delay all the level's own registers by tap_delay_stages buffers, one after every tap, to meet the registers of
# the partitions, which the legs reach first and which add the partition's own clock latency
proc delay_taps {} {
    global tap_delay_stages taps clock_buffers clock_port psr_corners
    set corner [lindex $psr_corners 0]
    for {set stage 0} {[info exists tap_delay_stages] && $stage < $tap_delay_stages} {incr stage} {
        foreach tap $taps {
            set net [lindex $tap 1]
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}}]
            set name clock_delay_${stage}_[lsearch -exact $taps $tap]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $clock_buffers end-1] -load_pins $loads \
                -location [lmap value [[$driver getInst] getLocation] {ord::dbu_to_microns $value}] -buffer_name $name -net_name ${name}_net
        }
        estimate_parasitics -placement
        puts [format "cts: %s registers at %.3f ns with %d buffers behind every tap" $clock_port \
            [mean_clock_arrival $clock_port $corner] [expr {$stage + 1}]]
    }
}

# Balance the level's own leaves against the partitions' registers, where the level sets leaf_balance_to_blocks.
# The taps' delay and the level's own tree steps, which draw the trunk and the legs as fixed wires, then come
# first, so that the balance sees every buffer between the port and the partitions' clock pins.
set balance_to_blocks [expr {[info exists leaf_balance_to_blocks] && $leaf_balance_to_blocks}]
if {$balance_to_blocks} {
    foreach block_name $blocks {
        source build/$block_name/clock_late_end.tcl
    }
    delay_taps
    if {[file exists flow/$level/tree.tcl]} {
        source flow/$level/tree.tcl
    }
    estimate_parasitics -placement
}

# Rise arrival of the router clock at a pin at the aged slow corner, on the current estimate
proc clock_pin_arrival {name} {
    global clock_port psr_corners
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $arrivals $clock_port [lindex $psr_corners 0]]]
}

# The later of the level's own late end and each partition's: the arrival that 98% of the level's registers reach,
# and each partition's clock pin arrival plus the arrival that 98% of its registers reach after the pin
proc balance_end {} {
    global clock_port psr_corners macros block_late_end
    set corner [lindex $psr_corners 0]
    mean_clock_arrival $clock_port $corner
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $arrivals $clock_port $corner]} { lappend times [sta::time_sta_ui [dict get $arrivals $clock_port $corner]] }
    }
    set times [lsort -real $times]
    set late_end [lindex $times [expr {int(0.98 * ([llength $times] - 1))}]]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $macros} continue
        set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/$clock_port] vertices] 0] rise]
        if {![dict exists $arrivals $clock_port $corner]} { error "cts: no clock arrival at [$inst getName]/$clock_port" }
        set late_end [expr {max($late_end, [sta::time_sta_ui [dict get $arrivals $clock_port $corner]] + $block_late_end)}]
    }
    return $late_end
}

# The clock input of a tree cell, or nothing for a cell that passes no clock on
proc tree_input {inst} {
    if {![regexp {^sg13g2_(buf|inv|[a-z]*lgcp)_} [[$inst getMaster] getName]]} { return "" }
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
}

# Each net of the router clock's tree below the taps, with the least gap between the late end and the arrival of
# any register below it. A net that carries an SRAM clock gets no gap, since the SRAM clocks are aimed ahead of
# their read registers below, and a tap delayed whole put the outbound map's clock 0.1 ns before its earliest read
# register in a trial of this stage.
proc branch_gaps {late_end} {
    global clock_port psr_corners macros
    set corner [lindex $psr_corners 0]
    set sinks {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrivals $clock_port $corner]} continue
        lappend sinks [list [[sta::sta_to_db_pin $pin] getNet] [expr {$late_end - [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend sinks [list [$iterm getNet] 0.0]
            }
        }
    }
    set gaps {}
    foreach sink $sinks {
        lassign $sink net gap
        for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
            set name [$net getName]
            if {![dict exists $gaps $name] || $gap < [dict get $gaps $name]} { dict set gaps $name $gap }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [regexp {^clock_(tap|delay)_} [[$driver getInst] getName]]} break
            set input [tree_input [$driver getInst]]
            if {$input eq ""} break
            set net [$input getNet]
        }
    }
    return $gaps
}

# Delay whole branches of the router clock's tree ahead of single leaves, level by level from the taps down. A
# branch whose registers all come more than leaf_balance_window before the late end gets a chain of small buffers in
# front of its driver's clock input, as many as fit in the least gap below it, so that no register passes the late
# end. On the leaves alone, the balance put 1463 delay buffers into the top's tree in a trial of this stage. Copies
# of the driver in front of its loads drew 1.7 mW in run top_tree_1, since most of the branches run at the full
# clock rate; a small buffer in front of the driver switches only the driver's input.
if {$balance_to_blocks} {
    set corner [lindex $psr_corners 0]
    set level_nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(tap|delay)_} [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] && ![regexp {^clock_delay_} [[[lindex $loads 0] getInst] getName]]} { lappend level_nets [$net getName] }
    }
    set branch_buffers 0
    set branches 0
    # Delay of one branch buffer, measured on the buffers of each level for the next
    set step $leaf_balance_step
    for {set depth 0} {$depth < 20 && [llength $level_nets]} {incr depth} {
        set late_end [balance_end]
        set gaps [branch_gaps $late_end]
        set next_nets {}
        set inserted {}
        foreach name $level_nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || ![dict exists $gaps $name]} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[tree_input $inst] eq ""} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [[$output getNet] getName] }
                }
            }
            set gap [dict get $gaps $name]
            if {$gap <= $leaf_balance_window} continue
            set driver [[$net getFirstOutput] getInst]
            set input [tree_input $driver]
            if {$input eq ""} continue
            set count [expr {min($leaf_balance_stages, int(floor($gap / $step)))}]
            if {$count < 1} continue
            set pins [list [get_pins [$driver getName]/[[$input getMTerm] getName]]]
            set location [lmap value [$driver getLocation] {dbu $value}]
            for {set stage 0} {$stage < $count} {incr stage} {
                insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -buffer_cell [lindex $clock_buffers 1] \
                    -load_pins $pins -location $location -buffer_name clock_branch_delay_${depth}_${branches}_$stage \
                    -net_name clock_branch_delay_net_${depth}_${branches}_$stage
                set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter direction==output]]
                lappend inserted [get_full_name $buffer]
                set pins [get_pins -of_objects $buffer -filter direction==input]
                incr branch_buffers
            }
            incr branches
        }
        estimate_parasitics -placement
        if {[llength $inserted]} {
            # Bring the arrivals up to date first
            mean_clock_arrival $clock_port $corner
            set delays [lmap name $inserted {expr {[clock_pin_arrival $name/X] - [clock_pin_arrival $name/A]}}]
            set step [expr {max(0.05, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
        }
        puts [format "cts: branch level %d, late end %.3f ns, %d branches delayed by %d buffers so far, %.3f ns a buffer" \
            $depth $late_end $branches $branch_buffers $step]
        set level_nets [lsort -unique $next_nets]
    }
}

# Delay every early leaf toward the late end of its clock's register arrivals, until every leaf lies within
# leaf_balance_window of the arrival that 98% of the registers reach. The buffers take only the loads that end on
# the leaf (leaf_loads). The tree builder balances gated against free branches coarsely, the skew limit spans both
# levels, and sign-off holds the port registers within 0.5 ns of the mean. Where the level balances against its
# partitions, the late end is the later of its own and each partition's clock pin arrival plus the partition's own
# late end, as in the routed ECO, and each leaf gets the buffers for its whole gap in one round, leaf_balance_step a
# buffer. One buffer a round left six leaves that hang straight on a tap 0.6 ns early after six rounds in the tree
# stage of run release_1_3, and the ECO's window of 0.2 ns against the tree's 0.3 ns left 290 leaves to the ECO.
set corner [lindex $psr_corners 0]
foreach clock_name [concat $clock_port $other_clock_ports] {
    for {set round 0} {$round < $leaf_balance_rounds} {incr round} {
        set mean [mean_clock_arrival $clock_name $corner]
        set leaves {}
        set all_times {}
        foreach pin [get_pins -quiet [all_registers -clock_pins]] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $arrivals $clock_name $corner]} continue
            set net [get_nets -of_objects $pin]
            set time [sta::time_sta_ui [dict get $arrivals $clock_name $corner]]
            dict lappend leaves [get_full_name $net] $time
            lappend all_times $time
        }
        set all_times [lsort -real $all_times]
        set late_end [lindex $all_times [expr {int(0.98 * ([llength $all_times] - 1))}]]
        set own_end $late_end
        if {$balance_to_blocks && $clock_name eq $clock_port} {
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {![$master isBlock] || [$master getName] in $macros} continue
                set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [$inst getName]/$clock_port] vertices] 0] rise]
                if {![dict exists $arrivals $clock_port $corner]} { error "cts: no clock arrival at [$inst getName]/$clock_port" }
                set late_end [expr {max($late_end, [sta::time_sta_ui [dict get $arrivals $clock_port $corner]] + $block_late_end)}]
            }
        }
        set delayed 0
        set buffers 0
        dict for {name times} $leaves {
            set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set gap [expr {$late_end - $leaf_mean}]
            if {$gap <= $leaf_balance_window} continue
            set net [get_nets $name]
            set driver [get_pins -of_objects $net -filter direction==output]
            if {$driver eq ""} continue
            set count 1
            if {$balance_to_blocks} {
                set count [expr {max(1, min($leaf_balance_stages, round(($gap - $leaf_balance_window / 2) / $leaf_balance_step)))}]
            }
            set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] {dbu $value}]
            set loads [leaf_loads $net]
            for {set stage 0} {$stage < $count} {incr stage} {
                set suffix [expr {$stage ? "_$stage" : ""}]
                insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -buffer_cell [lindex $clock_buffers 1] -load_pins $loads \
                    -location $location -buffer_name clock_leaf_delay_${clock_name}_${round}_$delayed$suffix \
                    -net_name clock_leaf_delay_net_${clock_name}_${round}_$delayed$suffix
                # The next buffer goes in front of this one, which now drives the loads
                set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter direction==output]]
                set loads [get_pins -of_objects $buffer -filter direction==input]
                incr buffers
            }
            incr delayed
        }
        puts [format "cts: %s round %d, mean %.3f ns, late end %.3f ns (own %.3f ns), %d of %d leaves delayed by %d buffers" \
            $clock_name $round $mean $late_end $own_end $delayed [dict size $leaves] $buffers]
        estimate_parasitics -placement
        if {!$delayed} break
    }
}

# Delay each SRAM's clock to sram_clock_lead ahead of the earliest register that takes its read data, one buffer
# at a time in front of its clock buffer, stopping before a buffer would pass that aim. Straight from a tap, the
# SRAMs were clocked 0.6 to 0.9 ns before the registers, which the skew limit counts.
set corner [lindex $psr_corners 0]
proc rise_arrival {pin} {
    global clock_port corner
    # Bring the arrivals up to date first
    mean_clock_arrival $clock_port $corner
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock_port $corner]} { return "" }
    return [sta::time_sta_ui [dict get $arrivals $clock_port $corner]]
}
for {set index 0} {[$block findInst sram_clock_$index] ne "NULL"} {incr index} {
    set buffer [$block findInst sram_clock_$index]
    set macro [[lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getInst]
    set clock_pin [sta::find_pin [$macro getName]/[expr {[$macro findITerm A_CLK] ne "NULL" ? "A_CLK" : "CLK"}]]
    set captures {}
    foreach endpoint [get_fanout -from [get_pins [$macro getName]/A_DOUT*] -endpoints_only -flat] {
        set register_clock [sta::find_pin [get_full_name [get_cells -of_objects $endpoint]]/CLK]
        if {$register_clock eq "NULL" || $register_clock eq ""} continue
        set arrival [rise_arrival $register_clock]
        if {$arrival ne ""} { lappend captures $arrival }
    }
    if {![llength $captures]} {
        error "cts: the read data of [$macro getName] reach no register"
    }
    set target [expr {[tcl::mathfunc::min {*}$captures] - $sram_clock_lead}]
    set step 0.1
    for {set stage 0} {$stage < $sram_clock_stages} {incr stage} {
        set arrival [rise_arrival $clock_pin]
        if {$arrival + $step > $target} break
        set input [[$buffer findITerm A] getNet]
        insert_buffer -net [get_nets [$input getName]] -buffer_cell [lindex $clock_buffers 0] \
            -load_pins [get_pins sram_clock_$index/A] -location [lmap value [$buffer getLocation] {dbu $value}] \
            -buffer_name sram_clock_delay_${index}_$stage -net_name sram_clock_delay_net_${index}_$stage
        estimate_parasitics -placement
        set step [expr {max(0.05, [rise_arrival $clock_pin] - $arrival)}]
    }
    puts [format "cts: %s clocked at %.3f ns after %d delay buffers, its earliest read register at %.3f ns" \
        [$macro getName] [rise_arrival $clock_pin] $stage [tcl::mathfunc::min {*}$captures]]
}

# Delay the fabric clock's tree to the router clock's registers. In shift mode both clock ports carry the scan
# clock, so the bridge's crossing fields and the port registers of both clocks are timed against one another. A
# fabric tree 1.5 ns shorter than the router's broke hold on the crossing fields and the port skew there. Buffers
# go in one at a time right after the port, since each one's delay depends on what it drives.
if {[info exists fabric_balance_stages]} {
foreach other $other_clock_ports {
    set port_term [$block findBTerm $other]
    set box [[lindex [$port_term getBPins] 0] getBBox]
    set at_x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    set at_y [expr {min(max([dbu [expr {([$box yMin] + [$box yMax]) / 2}]], $core_bottom + 5.0), $core_top - 5.0)}]
    for {set stage 0} {$stage < $fabric_balance_stages} {incr stage} {
        set target [expr {[mean_clock_arrival $clock_port $corner] - $fabric_balance_offset}]
        set mean [mean_clock_arrival $other $corner]
        puts [format "tree: %s registers at %.3f ns, aimed at %.3f ns" $other $mean $target]
        if {$target - $mean < $balance_tolerance} break
        set net [$port_term getNet]
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
        }]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $fabric_delay_cell -load_pins $loads \
            -location [list $at_x $at_y] -buffer_name clock_fabric_delay_$stage -net_name clock_fabric_delay_net_$stage
        estimate_parasitics -placement
    }
}
}

report_clock_skew
catch {report_clock_latency -include_internal_latency}
puts [format "cts: before repair WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# The taps' delay and the level's own tree steps, where the balance did not take them first
if {!$balance_to_blocks} {
    delay_taps
    if {[file exists flow/$level/tree.tcl]} {
        source flow/$level/tree.tcl
    }
}

# Repair setup, then hold at both aged corners, then legalize
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $repair_slew_margin -cap_margin 20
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
