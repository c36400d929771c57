# Top floorplan

source flow/common.tcl

# Read the netlist
read_verilog $netlist
link_design $design
read_sdc flow/$level.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Drop the buffers that synthesis inserted, since placement repairs its own
remove_buffers

# Sum the spine's cell and map area, counting each flip-flop as its scan twin
set cell_area 0.0
set map_area 0.0
set cells 0
proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master getName] eq $map_master} {
        set map_area [expr {$map_area + $area}]
        continue
    }
    if {[$master isBlock]} continue
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        set area [master_area [$db findMaster sg13g2_s$flop]]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
puts [format "floorplan: %d cells, cell area %.0f um2 with scan, map area %.0f um2" $cells $cell_area $map_area]

# Size the die from the partitions and a spine at the planned utilization
set part_master [$db findMaster psr_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set die_height [expr {2 * $part_height + 3 * $channel}]
set spine_height [expr {$die_height - 2 * $channel}]
set spine_width [expr {max(($cell_area + $map_area) / $utilization / $spine_height, $min_spine_width)}]
set spine_width [expr {ceil($spine_width / 0.48) * 0.48}]
set die_width [expr {2 * ($part_width + $channel) + $spine_width}]

# Widen the spine until a TopMetal1 supply pair falls in the east channel as in the west one
set pair_x [expr {0.96 + $channel_strap_offset}]
set pitches [expr {ceil(($die_width - $channel - $pair_x) / $supply_strap_pitch)}]
set die_width [expr {ceil(($pair_x + $pitches * $supply_strap_pitch + $channel - $channel_strap_offset) / 0.48) * 0.48}]
set spine_width [expr {$die_width - 2 * ($part_width + $channel)}]
set die_height [expr {ceil($die_height / 3.78) * 3.78}]
puts [format "floorplan: spine %.2f um wide, die %.2f x %.2f um" $spine_width $die_width $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 0.96 3.78 [expr {$die_width - 0.96}] [expr {$die_height - 3.78}]]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions in two columns around the spine
set west_x $channel
set east_x [expr {$die_width - $channel - $part_width}]
set south_y $channel
set north_y [expr {$die_height - $channel - $part_height}]
set spine_left [expr {$west_x + $part_width}]
set spine_right $east_x
foreach {name orient} $block_orient {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no partition $name" }
    set x [expr {$orient in {R0 MX} ? $west_x : $east_x}]
    set y [expr {$orient in {R0 MY} ? $north_y : $south_y}]
    place_macro -macro_name $name -orientation $orient -location [list [expr {round($x / 0.48) * 0.48}] $y]
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at [$inst getLocation] $orient"
}

# Stand the maps unturned at the north end of the spine
set maps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $map_master} { lappend maps $inst }
}
set maps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $maps]
if {[llength $maps] != 2} { error "floorplan: expected two maps, found [llength $maps]" }
lassign $maps inbound outbound
set map_width [ord::dbu_to_microns [[$inbound getMaster] getWidth]]
set map_height [ord::dbu_to_microns [[$inbound getMaster] getHeight]]
set map_x [expr {round((($spine_left + $spine_right) / 2 - $map_width / 2) / 0.48) * 0.48}]
set inbound_y [expr {$die_height - $channel - $link_strip - $map_height}]
set outbound_y [expr {$inbound_y - $map_gap - $map_height}]
place_macro -macro_name [$inbound getName] -orientation [dict get $macro_orient map0] -location [list $map_x $inbound_y]
place_macro -macro_name [$outbound getName] -orientation [dict get $macro_orient map1] -location [list $map_x $outbound_y]
foreach inst $maps {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep cells out of the partitions' narrow halos, so the channels keep their rows
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# Block placement around the maps, wider in front of the outbound map's pins
proc block_placement {x1 y1 x2 y2} {
    odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
}
foreach inst $maps {
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
    block_placement [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
    if {$inst eq $outbound} {
        block_placement [expr {$x1 - $macro_halo}] [expr {$y1 - $map_pin_halo}] [expr {$x2 + $macro_halo}] $y1
    }
}
puts "floorplan: map halos of $macro_halo um, $map_pin_halo um in front of the outbound map's pins"

# Put each cluster's ports in front of its partition's cluster pins
proc pin_span {inst patterns} {
    set low 1e12
    set high -1e12
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    return [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} { error "floorplan: no ports match $patterns" }
    return $names
}
foreach cluster {0 1 2 3} {
    set inst [$block findInst u_part$cluster]
    set edge [expr {$cluster % 2 ? "right" : "left"}]
    foreach streams {{in} {out tw}} {
        set names [ports_like [lmap stream $streams {string cat clu$cluster _ $stream _*}]]
        lassign [pin_span $inst [lmap stream $streams {string cat clu_ $stream _*}]] low high
        set middle [expr {($low + $high) / 2}]
        set half [expr {max(($high - $low) / 2, [llength $names] * $port_pitch / 2)}]
        set low [expr {$middle - $half}]
        set high [expr {$middle + $half}]
        set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
        puts [format "floorplan: clu%d %s ports on %s from %.0f to %.0f um" $cluster $streams $edge $low $high]
    }
}

# Bring the router clock in at the south end, midway between the last two TopMetal1 supply pairs west of the maps,
# so that its trunk runs straight up the spine beside them
set pair_width [expr {2 * $supply_strap_width + $channel_strap_spacing}]
set pair_index [expr {floor(($map_x - $macro_halo - $pair_x) / $supply_strap_pitch) - 1}]
set clock_x [expr {round(($pair_x + $pair_index * $supply_strap_pitch + ($supply_strap_pitch + $pair_width) / 2) / 0.48) * 0.48}]
# Draw the pin at the kit's Metal2 width. At 0.4 um it stood 0.18 um from the pin that the pin placer put on
# the next track (ahb_haddr[27]), a Metal2 spacing fault (M2.b) in runs top_final_1 and top_final_2.
place_pin -pin_name $clock_port -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 2.0} -force_to_die_boundary
puts [format "floorplan: %s at %.2f um on the south edge" $clock_port $clock_x]

# Bring the chip link in at the north end of the spine and the rest at the south end
set_io_pin_constraint -pin_names [ports_like $pins_north] -region top:[format %.2f $spine_left]-[format %.2f $spine_right]
set_io_pin_constraint -pin_names [ports_like $pins_south] -region bottom:[format %.2f $spine_left]-[format %.2f $spine_right]
place_pins -hor_layers $pin_layers -ver_layers Metal2 -corner_avoidance 10 -min_distance 1

save_stage 1_floorplan
