# Top tree steps, sourced by the clock tree stage ahead of the router clock's balance

# Draw the trunk, the branch and the legs as fixed TopMetal1 wires at the grade's double width. Each net is made
# special, so that neither router touches it, nor the antenna repair on global routes, which destroys the wires
# of every regular net. Routing obstructions over the wires keep other nets at the grade's double spacing, since
# the detailed router reads no wire of a special net. Extraction still reads them.
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule clock_trunk]
set top [$tech findLayer $trunk_layer]
set stub [$tech findLayer Metal5]
set top_width [dbu [[$rule getLayerRule $top] getWidth]]
set top_spacing [dbu [[$rule getLayerRule $top] getSpacing]]
set reach [expr {$top_width + $top_spacing}]
set bloat [dict create Metal5 [dbu [[$rule getLayerRule $stub] getSpacing]] $trunk_layer $top_spacing]

# Make the stack's vias, with pads at the metals' minimum area and four cuts onto TopMetal1. The platform's fixed
# vias leave pads on Metal2 to Metal5 under the minimum area, which the router patches only on its own wires.
proc clock_via {name layers boxes} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    foreach layer $layers shapes $boxes {
        foreach shape $shapes {
            odb::dbBox_create $via [[ord::get_db_tech] findLayer $layer] {*}[lmap value $shape {um $value}]
        }
    }
    return $via
}
set pad {{-0.19 -0.19 0.19 0.19}}
set cut {{-0.095 -0.095 0.095 0.095}}
set stack_vias [list \
    [clock_via clock_via1 {Metal1 Via1 Metal2} [list {{-0.105 -0.145 0.105 0.145}} $cut $pad]] \
    [clock_via clock_via2 {Metal2 Via2 Metal3} [list $pad $cut $pad]] \
    [clock_via clock_via3 {Metal3 Via3 Metal4} [list $pad $cut $pad]] \
    [clock_via clock_via4 {Metal4 Via4 Metal5} [list $pad $cut $pad]] \
    [clock_via clock_via5 {Metal5 TopVia1 TopMetal1} [list {{-0.73 -0.73 0.73 0.73}} \
        {{-0.63 -0.63 -0.21 -0.21} {0.21 -0.63 0.63 -0.21} {-0.63 0.21 -0.21 0.63} {0.21 0.21 0.63 0.63}} \
        {{-1.05 -1.05 1.05 1.05}}]]]

# Pin shapes on Metal1 of a master placed with its lower left corner at x y
proc pin_shapes {master pin orient x y} {
    set width [dbu [$master getWidth]]
    set height [dbu [$master getHeight]]
    set shapes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal1"} continue
            lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu $value}] x0 y0 x1 y1
            if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            lappend shapes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
    }
    return $shapes
}
proc inst_shapes {inst pin} {
    return [pin_shapes [$inst getMaster] $pin [$inst getOrient] {*}[lmap value [$inst getLocation] {dbu $value}]]
}
proc fingers {shapes} {
    set upright [lmap shape $shapes {expr {[lindex $shape 3] - [lindex $shape 1] > 2.0 ? $shape : [continue]}}]
    return [lsort -real -index 0 $upright]
}
proc middle {shape} {
    lassign $shape x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu $value}]
}
# Whether the first via's Metal1 pad, centred at x y, lies inside a pin shape
proc fits {shape x y} {
    lassign $shape x0 y0 x1 y1
    return [expr {$x >= $x0 + 0.105 - 1e-6 && $x <= $x1 - 0.105 + 1e-6 && $y >= $y0 + 0.145 - 1e-6 && $y <= $y1 - 0.145 + 1e-6}]
}
proc flipped {orient} {
    return [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
}
proc span {points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign [concat $from $to] x0 y0 x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Obstruct a shape with its spacing, outside the partitions
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macros} {
        lappend partition_boxes [box_microns [$inst getBBox]]
    }
}
proc obstruct {layer x0 y0 x1 y1} {
    global bloat partition_boxes
    set grow [expr {[dict exists $bloat [$layer getName]] ? [dict get $bloat [$layer getName]] : 0.0}]
    lassign [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] x0 y0 x1 y1
    foreach box $partition_boxes {
        lassign $box left bottom right high
        if {$y1 <= $bottom || $y0 >= $high || $x1 <= $left || $x0 >= $right} continue
        if {$x0 < $left} { set x1 $left } else { set x0 $right }
    }
    if {$x1 > $x0} {
        odb::dbObstruction_create [ord::get_db_block] $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {um $value}]
    }
}

# Encode a net's via stacks and wires as one fixed wire, and hold the net and its drivers
proc draw_net {net items} {
    global stack_vias rule
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
        if {[lindex $item 0] eq "stack"} {
            lassign $item kind x y first last
            $encoder newPath [[lindex $stack_vias $first] getBottomLayer] FIXED
            $encoder addPoint [um $x] [um $y]
            foreach via [lrange $stack_vias $first $last] {
                $encoder addVia $via
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] == 1} continue
                    obstruct $layer {*}[lmap value [box_microns $box] offset [list $x $y $x $y] {expr {$value + $offset}}]
                }
            }
            continue
        }
        lassign $item kind layer points
        set layer_rule [$rule getLayerRule $layer]
        set half [expr {[dbu [$layer_rule getWidth]] / 2}]
        $encoder newPath $layer FIXED $layer_rule
        foreach point $points {
            $encoder addPoint {*}[lmap value $point {um $value}]
        }
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign [concat $from $to] x0 y0 x1 y1
            obstruct $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
        }
    }
    $encoder end
    $net setNonDefaultRule NULL
    $net setWireType FIXED
    $net setDoNotTouch 1
    $net setSpecial
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} { [$iterm getInst] setDoNotTouch 1 }
    }
}

# Turn the centre buffer about its upright axis, so that the trunk reaches its input beside the branch, which
# leaves its output both ways
set location [$centre getLocation]
$centre setPlacementStatus PLACED
$centre setOrient [flipped [$centre getOrient]]
$centre setLocation {*}$location
$centre setPlacementStatus FIRM

# Run the trunk over a root output finger that meets the centre's input, and the branch over a centre output
# finger that meets the taps' inputs
set centre_input [lindex [inst_shapes $centre A] 0]
set trunk_x ""
foreach finger [fingers [inst_shapes $root X]] {
    lassign [middle $finger] x y
    if {[fits $centre_input $x [lindex [middle $centre_input] 1]]} {
        set trunk_x $x
        set root_y $y
        break
    }
}
set tap_input [lindex [inst_shapes [$block findInst clock_tap_0] A] 0]
set branch_x ""
foreach finger [fingers [inst_shapes $centre X]] {
    lassign [middle $finger] x y
    if {[fits $tap_input $x [lindex [middle $tap_input] 1]]} {
        set branch_x $x
        set centre_y $y
        break
    }
}
if {$trunk_x eq "" || $branch_x eq "" || $branch_x - $trunk_x < $reach} {
    error "tree: no trunk and branch lines $reach um apart over the buffers' pins"
}

# Take a leg's TopMetal1 run that would cross an SRAM map around below it, halfway between two TopMetal2 straps.
# Over a map only TopMetal1 runs upright, so a leg there leaves the nets that cross the map no way past it. A
# straight north leg left 13 such nets shorted to the map's Metal5 strap beneath it in a trial route.
set map_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        lappend map_boxes [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
}
set upper_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer && [$box getDX] > [$box getDY]} {
                lappend upper_straps [list [dbu [$box yMin]] [dbu [$box yMax]]]
            }
        }
    }
}
set upper_straps [lsort -real -index 0 -unique $upper_straps]
proc leg_points {from to y} {
    global map_boxes upper_straps top_width
    set crossed {}
    foreach box $map_boxes {
        lassign $box x0 y0 x1 y1
        if {$y > $y0 && $y < $y1 && max($from, $to) > $x0 && min($from, $to) < $x1} { lappend crossed $box }
    }
    if {![llength $crossed]} {
        return [list [list $from $y] [list $to $y]]
    }
    set bottom [tcl::mathfunc::min {*}[lmap box $crossed {lindex $box 1}]]
    set below [lmap strap $upper_straps {expr {[lindex $strap 1] < $bottom ? $strap : [continue]}}]
    if {[llength $below] < 2} {
        error "tree: no two TopMetal2 straps below the map at y $bottom um"
    }
    set around [expr {([lindex $below end-1 1] + [lindex $below end 0]) / 2}]
    if {$from < $to} {
        set turn [expr {[tcl::mathfunc::min {*}[lmap box $crossed {lindex $box 0}]] - $top_width / 2}]
    } else {
        set turn [expr {[tcl::mathfunc::max {*}[lmap box $crossed {lindex $box 2}]] + $top_width / 2}]
    }
    return [list [list $from $y] [list $turn $y] [list $turn $around] [list $to $around] [list $to $y]]
}

# Split each leg into a west and an east half-leg. The west buffer stands west of the trunk, and the east buffer,
# turned, east of the branch with its input under the branch, so that no clock net crosses another on TopMetal1.
set site [dbu [[[lindex [$block getRows] 0] getSite] getWidth]]
$feed setDoNotTouch 0
set drawn_runs {}
set branch_stacks [list [list $branch_x $centre_y]]
set branch_items {}
set half_legs {}
foreach net $leg_nets {
    set name [$net getName]
    set old_buffer [[$net getFirstOutput] getInst]
    set buffer_name [$old_buffer getName]
    lassign [lmap value [$old_buffer getLocation] {dbu $value}] old_x row_y
    set row [row_at $old_x $row_y]
    set orient [$row getOrient]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set pins [expr {[dbu [[[$iterm getInst] getBBox] xMax]] <= $trunk_x ? "west" : "east"}] $iterm
        }
    }
    $old_buffer setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $net
    if {![dict exists $pins west] || ![dict exists $pins east]} {
        error "tree: $name does not reach a partition on each side"
    }
    lassign [middle [box_microns [[dict get $pins west] getBBox]]] west_pin_x leg_y
    lassign [middle [box_microns [[dict get $pins east] getBBox]]] east_pin_x east_y
    if {abs($east_y - $leg_y) > 0.01} {
        error "tree: the clock pins of $name stand at y $leg_y and $east_y um"
    }

    # Place the west buffer with its last output finger a trunk width and spacing west of the trunk, and the
    # east buffer with its input under the branch
    set offsets [lmap finger [fingers [pin_shapes $buffer_master X $orient 0 0]] {lindex [middle $finger] 0}]
    set west_x [expr {floor(($trunk_x - $reach - [tcl::mathfunc::max {*}$offsets]) / $site) * $site}]
    set east_x ""
    set input_offset [lindex [middle [lindex [pin_shapes $buffer_master A [flipped $orient] 0 0] 0]] 0]
    foreach step {0 -1 1} {
        set x [expr {(round(($branch_x - $input_offset) / $site) + $step) * $site}]
        set input [lindex [pin_shapes $buffer_master A [flipped $orient] $x $row_y] 0]
        if {[fits $input $branch_x [lindex [middle $input] 1]]} {
            set east_x $x
            break
        }
    }
    if {$west_x < [dbu [[$row getBBox] xMin]] || $east_x eq "" || $west_x + [dbu [$buffer_master getWidth]] > $east_x} {
        error "tree: no room for the half-leg buffers of $name"
    }
    foreach side {west east} x [list $west_x $east_x] side_orient [list $orient [flipped $orient]] {
        set buffer [odb::dbInst_create $block $buffer_master ${buffer_name}_$side]
        $buffer setOrient $side_orient
        $buffer setLocation [um $x] [um $row_y]
        $buffer setPlacementStatus FIRM
        [$buffer findITerm A] connect $feed
        set half [drive $buffer ${name}_$side]
        [dict get $pins $side] connect $half
        dict set half_legs $name $side [list $buffer $half]
    }

    # Connect the new buffers' supplies now, since global_connect skips the cells that draw_net holds. The rest
    # waits for the legalization, as the balance buffers still stand off their rows.
    foreach side {west east} {
        set buffer [lindex [dict get $half_legs $name $side] 0]
        foreach supply {VDD VSS} {
            [$buffer findITerm $supply] connect [$block findNet $supply]
        }
    }

    # Take each half-leg up from its buffer's output, along TopMetal1 to a trunk spacing short of the partition's
    # TopMetal1 obstruction, and down to a Metal5 stub into the clock pin
    foreach side {west east} {
        lassign [dict get $half_legs $name $side] buffer half
        set outputs [fingers [inst_shapes $buffer X]]
        if {$side eq "west"} {
            set limit [expr {$trunk_x - $reach}]
            set finger [lindex [lmap shape $outputs {expr {[lindex [middle $shape] 0] <= $limit + 1e-6 ? $shape : [continue]}}] end]
            set edge [lindex [box_microns [[[dict get $pins west] getInst] getBBox]] 2]
            set down [expr {ceil(($edge + $top_spacing + $top_width / 2) * 100) / 100}]
            set pin_x $west_pin_x
        } else {
            set limit [expr {$branch_x + $reach}]
            set finger [lindex [lmap shape $outputs {expr {[lindex [middle $shape] 0] >= $limit - 1e-6 ? $shape : [continue]}}] 0]
            set edge [lindex [box_microns [[[dict get $pins east] getInst] getBBox]] 0]
            set down [expr {floor(($edge - $top_spacing - $top_width / 2) * 100) / 100}]
            set pin_x $east_pin_x
        }
        if {$finger eq "" || ![fits $finger [lindex [middle $finger] 0] $leg_y]} {
            error "tree: no output finger of [$buffer getName] on the leg's line"
        }
        set up [lindex [middle $finger] 0]
        if {($side eq "west" && $up < $down) || ($side eq "east" && $up > $down)} {
            error "tree: the buffer of ${name}_$side stands beyond its TopMetal1 run"
        }
        set run [leg_points $up $down $leg_y]
        draw_net $half [list [list stack $up $leg_y 0 4] [list wire $top $run] \
            [list stack $down $leg_y 4 4] [list wire $stub [list [list $down $leg_y] [list $pin_x $leg_y]]]]
        lappend drawn_runs {*}[lmap from [lrange $run 0 end-1] to [lrange $run 1 end] {list {*}$from {*}$to}]
        puts [format "tree: %s %.2f um on %s from x %.2f to %.2f um at y %.2f um%s, %.2f um Metal5 stub into %s" \
            [$half getName] [span $run] $trunk_layer $up $down $leg_y \
            [expr {[llength $run] > 2 ? [format " by y %.2f um" [lindex $run 2 1]] : ""}] [expr {abs($pin_x - $down)}] \
            [[[dict get $pins $side] getInst] getName]]
    }

    # Join the east buffer's input straight up to the branch, and the west buffer's by a Metal5 stub
    set east_input [middle [lindex [inst_shapes [lindex [dict get $half_legs $name east] 0] A] 0]]
    set west_input [middle [lindex [inst_shapes [lindex [dict get $half_legs $name west] 0] A] 0]]
    lappend branch_stacks [list $branch_x [lindex $east_input 1]]
    lappend branch_items [list stack {*}$west_input 0 3] \
        [list wire $stub [list $west_input [list $branch_x [lindex $west_input 1]]]]
}

# Draw the trunk from the root's output to the centre's input, and the branch over every tap and leg input
set centre_input_y [lindex [middle $centre_input] 1]
draw_net $trunk [list [list stack $trunk_x $root_y 0 4] [list stack $trunk_x $centre_input_y 0 4] \
    [list wire $top [list [list $trunk_x $root_y] [list $trunk_x $centre_input_y]]]]
puts [format "tree: %s %.2f um on %s at x %.2f um" [$trunk getName] [expr {abs($centre_input_y - $root_y)}] $trunk_layer $trunk_x]
foreach tap $taps {
    set tap_inst [[lindex [lmap iterm [[lindex $tap 1] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    lappend branch_stacks [list $branch_x [lindex [middle [lindex [inst_shapes $tap_inst A] 0]] 1]]
}
set branch_points [lsort -real -index 1 -unique $branch_stacks]
foreach point $branch_points {
    lappend branch_items [list stack {*}$point 0 4]
}
lappend branch_items [list wire $top $branch_points]
draw_net $feed $branch_items
puts [format "tree: %s %.2f um on %s at x %.2f um to %d inputs" [$feed getName] [span $branch_points] $trunk_layer \
    $branch_x [expr {[llength [$feed getITerms]] - 1}]]
lappend drawn_runs [list $trunk_x $root_y $trunk_x $centre_input_y] [list $branch_x [lindex $branch_points 0 1] \
    $branch_x [lindex $branch_points end 1]]

# Cut the TopMetal1 supply straps where a drawn run crosses them, and bridge the rails under each cut on Metal5,
# from the last rail via below the run to the first above, since the spine's rails are fed only by these straps
set half_gap [expr {$top_width / 2 + $strap_leg_clearance}]
set bridge_width 1.93
set bridge_spacing 0.24
set cuts 0
set bridges 0
foreach net_name {VDD VSS} {
    set supply [$block findNet $net_name]
    set straps {}
    set vias {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[$box getTechLayer] eq $top && [$box getDY] > [$box getDX]} {
                lappend straps $box
            }
        }
    }
    set cut_vias {}
    foreach strap $straps {
        lassign [box_microns $strap] x0 y0 x1 y1
        set lows {}
        foreach run $drawn_runs {
            lassign $run run_x0 run_y run_x1 run_y1
            if {$run_y != $run_y1 || $x0 <= min($run_x0, $run_x1) || $x1 >= max($run_x0, $run_x1)} continue
            if {$y0 < $run_y - $half_gap && $y1 > $run_y + $half_gap} { lappend lows [expr {$run_y - $half_gap}] }
        }
        if {![llength $lows]} continue
        set swire [$strap getSWire]
        set type [$strap getWireShapeType]
        set bottom [$strap yMin]
        foreach low [lsort -real $lows] {
            set high [expr {$low + 2 * $half_gap}]
            odb::dbSBox_create $swire $top [$strap xMin] $bottom [$strap xMax] [um $low] $type
            set bottom [um $high]
            set below {}
            set above {}
            set rails 0
            foreach via $vias {
                lassign [lmap value [$via getViaXY] {dbu $value}] via_x via_y
                if {$via_x < $x0 || $via_x > $x1} continue
                set master [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
                set reach_y [dbu [[$master getBBox] yMax]]
                if {[$master getTopLayer] eq $top} {
                    if {$via_y + $reach_y <= $low} {
                        lappend below $via_y
                    } elseif {$via_y - $reach_y >= $high} {
                        lappend above $via_y
                    } else {
                        dict set cut_vias $via 1
                    }
                } elseif {[[$master getBottomLayer] getRoutingLevel] == 1 && $via_y > $low && $via_y < $high} {
                    incr rails
                }
            }
            incr cuts
            if {!$rails} continue
            set below [lmap value $below {expr {$value < $low ? $value : [continue]}}]
            set above [lmap value $above {expr {$value > $high ? $value : [continue]}}]
            if {![llength $below] || ![llength $above]} {
                error "tree: no rail via on both sides of the cut in $net_name at x [format %.2f $x0] um"
            }
            set middle_x [expr {($x0 + $x1) / 2}]
            set bridge [lmap value [list [expr {$middle_x - $bridge_width / 2}] [expr {[tcl::mathfunc::max {*}$below] - 0.31}] \
                [expr {$middle_x + $bridge_width / 2}] [expr {[tcl::mathfunc::min {*}$above] + 0.31}]] {um $value}]
            lassign $bridge bx0 by0 bx1 by1
            set space [um $bridge_spacing]
            foreach other [$block getNets] {
                if {$other eq $supply || ![$other isSpecial]} continue
                foreach other_wire [$other getSWires] {
                    foreach box [$other_wire getWires] {
                        if {[$box isVia] || [$box getTechLayer] ne $stub} continue
                        if {[$box xMin] < $bx1 + $space && [$box xMax] > $bx0 - $space
                            && [$box yMin] < $by1 + $space && [$box yMax] > $by0 - $space} {
                            error "tree: the Metal5 bridge in $net_name at x [format %.2f $x0] um meets [$other getName]"
                        }
                    }
                }
            }
            odb::dbSBox_create $swire $stub {*}$bridge $type
            incr bridges
        }
        odb::dbSBox_create $swire $top [$strap xMin] $bottom [$strap xMax] [$strap yMax] $type
        odb::dbSBox_destroy $strap
    }
    foreach via [dict keys $cut_vias] {
        odb::dbSBox_destroy $via
    }
}
puts "tree: $cuts TopMetal1 strap cuts, $bridges rail bridges on Metal5"

# Fail on a supply strap segment left without a via to TopMetal2, or closer to a drawn run than the grade's spacing
set loose 0
set near 0
foreach net_name {VDD VSS} {
    set upper {}
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                if {[$box getTechLayer] eq $top} { lappend boxes $box }
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getTopLayer] getName] eq $supply_pin_layer} { lappend upper [lmap value [$box getViaXY] {dbu $value}] }
        }
    }
    foreach box $boxes {
        lassign [box_microns $box] x0 y0 x1 y1
        set joined 0
        foreach point $upper {
            lassign $point x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr joined }
        }
        if {!$joined} {
            puts "tree: $net_name TopMetal1 strap [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1] has no via to TopMetal2"
            incr loose
        }
        foreach run $drawn_runs {
            lassign $run run_x0 run_y0 run_x1 run_y1
            set gap [expr {$top_width / 2 + $top_spacing - 1e-6}]
            if {$x0 < max($run_x0, $run_x1) + $gap && $x1 > min($run_x0, $run_x1) - $gap
                && $y0 < max($run_y0, $run_y1) + $gap && $y1 > min($run_y0, $run_y1) - $gap} {
                puts "tree: $net_name TopMetal1 strap [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1] is too close to a drawn run"
                incr near
            }
        }
    }
}
if {$loose || $near} {
    error "tree: $loose TopMetal1 strap segments without a via to TopMetal2, $near too close to a drawn run"
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# Buffer any register clock pin that hangs far out on an inner net of the tree. The tree builder hangs a few
# registers on the nets that feed its leaf buffers, and one of them read 196 ps at typical in run top_final_3
# (limit 150 ps), where the ECO can only find the strongest buffer in front of it.
set clock_pin_slew 0.2
estimate_parasitics -placement
set far_index 0
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[get_property $pin slew_max] <= $clock_pin_slew} continue
    set net [get_nets -of_objects $pin]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {dbu $value}]
    insert_buffer -net $net -buffer_cell [lindex $clock_buffers end-1] -load_pins $pin -location $location \
        -buffer_name clock_pin_buffer_$far_index -net_name clock_pin_net_$far_index
    puts "tree: buffered [get_full_name $pin] beside its register"
    incr far_index
}
puts "tree: $far_index register clock pins buffered"
