# Partition floorplan

source flow/common.tcl

# Read the netlist
read_verilog $netlist
link_design $design
read_sdc flow/$level.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Drop the buffers that synthesis inserted, since placement repairs its own
remove_buffers

# Sum cell and macro area, counting each flip-flop as its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 ties 0 flops 0]
proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
        set area [master_area [$db findMaster sg13g2_s$flop]]
        dict incr counts flops
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[string match sg13g2_tie* $name]} { dict incr counts ties }
}
puts [format "floorplan: %d cells (%d ties, %d flip-flops), cell area %.0f um2 with scan, macro area %.0f um2" \
    [dict get $counts cells] [dict get $counts ties] [dict get $counts flops] $cell_area $macro_area]

# Find the macros by master, each role in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
lassign [macros_of $table_master] table0 table1
lassign [macros_of $bank_master] bank0 bank1
foreach role {table0 table1 bank0 bank1} {
    if {[set $role] eq ""} { error "floorplan: no macro for $role" }
}
set table_width [ord::dbu_to_microns [[$table0 getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table0 getMaster] getHeight]]
set bank_width [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[$bank0 getMaster] getHeight]]

# Size the core at the planned utilization, wide enough for both tables and a strip of logic
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set min_width [expr {2 * $table_width + $table_gap + $min_inner_strip}]
set core_width [expr {max(sqrt($core_area / $aspect_ratio), $min_width)}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set core_height [expr {ceil($core_area / $core_width / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Split the height between the lookup region under the tables and the trace region between the banks
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set core_height [expr {$top - $bottom}]
set free_height [expr {$core_height - $table_height - 2 * $bank_height}]
set trace_height [expr {$trace_share * $free_height}]
set trace_bottom [expr {$bottom + $bank_height}]
set trace_top [expr {$trace_bottom + $trace_height}]
set lookup_bottom [expr {$trace_top + $bank_height}]
set lookup_top [expr {$top - $table_height}]

# Place the tables along the north edge, pins facing south
proc snap {value} { return [expr {round($value / 0.48) * 0.48}] }
place_macro -macro_name [$table0 getName] -orientation [dict get $macro_orient table0] -location [list [snap $west] $lookup_top]
place_macro -macro_name [$table1 getName] -orientation [dict get $macro_orient table1] \
    -location [list [snap [expr {$west + $table_width + $table_gap}]] $lookup_top]

# Place bank 1 on the south edge facing up and bank 0 above the trace region facing down
place_macro -macro_name [$bank1 getName] -orientation [dict get $macro_orient bank1] -location [list [snap $west] $bottom]
place_macro -macro_name [$bank0 getName] -orientation [dict get $macro_orient bank0] -location [list [snap $west] $trace_top]
foreach inst [list $table0 $table1 $bank0 $bank1] {
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at [$inst getLocation] [$inst getOrient]"
}

# Keep cells out of the macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the clock pin on Metal5 at the inner edge of the lookup region, for the top's via stack
set clock_y [expr {$lookup_bottom + $clock_pin_rise}]
place_pin -pin_name clk_router -layer $clock_pin_layer -location [list $die_width $clock_y] \
    -pin_size {2.0 2.0} -force_to_die_boundary

# Put each pin group in front of the unit that it serves
proc pin_region {edge low high patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ne "clk_router"} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} { error "floorplan: no pins match $patterns" }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
    lappend ::pin_groups [list $edge $low $high $names]
    puts "floorplan: [llength $names] pins of $patterns on $edge from [format %.0f $low] to [format %.0f $high] um"
}
set pin_groups {}

set trace_middle [expr {($trace_bottom + $trace_top) / 2}]
pin_region left $lookup_bottom $lookup_top {clu_in_*}
pin_region left $trace_bottom $trace_top {clu_out_* clu_tw_*}
pin_region right $bottom $trace_middle {xbar_in_* xbar_out_*}
pin_region right $trace_middle [expr {$lookup_bottom - 40}] {scan_* test_mode rst_router_n part_id*}
# BIST read data comes mostly from the tables' slow read, so the BIST pins sit just under the tables.
pin_region right [expr {$lookup_bottom - 35}] [expr {$clock_y - 5}] {bist_*}
pin_region right [expr {$clock_y + 5}] [expr {$top - 10}] {seq_* cfg_*}
place_pins -hor_layers $pin_layers -ver_layers Metal2 -corner_avoidance 10 -min_distance 1

# Spread each pin group evenly over its region, keeping the order that the pin placer chose. Packed at the
# minimum pitch, the top's port buffers and antenna diodes in front of the cluster pins overfill the 20 um edge
# channel, and the configuration and BIST buses crowd the spine's edge.
foreach group $pin_groups {
    lassign $group edge low high names
    set pins {}
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend pins [list [$box yMin] $name]
    }
    set step [expr {($high - $low) / [llength $pins]}]
    set x [expr {$edge eq "left" ? 0 : $die_width}]
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        set y [expr {round(($low + ($index + 0.5) * $step) / 0.42) * 0.42}]
        place_pin -pin_name [lindex $pin 1] -layer [lindex $pin_layers 0] -location [list $x $y] -pin_size {0.72 0.2} \
            -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on %s spread %.2f um apart" [llength $pins] $edge $step]
}

save_stage 1_floorplan
