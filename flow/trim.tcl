# Setup trim on the routed ECO database
#
# On the top of run top_final_12 the routed ECO read the chip-link input path from chiplink_out_ready at
# +0.048 ns, and sign-off at -0.026 ns. The cause was not the two corners in one session (a fresh session on the
# ECO's database and wires read -0.021 ns with one corner loaded or both) but the port budgets. Each refers to
# the register nearest the mean clock arrival, and the ECO chose it once, when it first read the constraints on
# the routed database before any wires were read; given that register, a fresh session read +0.05 ns. The ECO
# now reads the constraints again on each round's wires (flow/eco.tcl). This
# stage stays as a guard on the setup margin: on each end point within trim_setup_margin of a setup miss, it
# shortens the hold delay cells on the worst path one size at a time, as long as every hold path through the cell
# keeps eco_hold_margin at both aged corners, then routes the changed nets again.

set clock_tree_built 1
set psr_corners {slow_1p08V_125C_eol fast_1p32V_m40C_eol}
source flow/common.tcl
source flow/$level/eco.tcl
load_stage $build/6_eco.odb
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_false_path -setup -from [get_ports scan_en]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $psr_corners {
    read_spef -corner $corner $build/6_eco_[expr {[string match slow* $corner] ? "max" : "min"}].spef
}
# Choose the port budgets' reference registers on these wires, as sign-off does (flow/eco.tcl)
read_sdc flow/$level.sdc
set_false_path -setup -from [get_ports scan_en]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
puts [format "trim: WNS %.3f ns, hold %.3f ns on the ECO's wires" [sta::worst_slack -max] [sta::worst_slack -min]]

# The worst hold slack of any path through a cell's output, at either aged corner
proc hold_through {cell} {
    set paths [find_timing_paths -path_delay min -through [get_pins $cell/X] -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# Shorten the delay cells on the worst path of each end point near a miss. The paths are read first, since an
# edit invalidates the timer's paths.
set targets {}
set paths [find_timing_paths -path_delay max -slack_max $trim_setup_margin -group_path_count 100 -endpoint_path_count 1]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[lsearch -exact $delay_cells [get_property $cell ref_name]] > 0} {
            lappend targets [get_full_name $cell] $endpoint
        }
    }
}
set swapped {}
foreach {name endpoint} $targets {
    if {$name in $swapped} continue
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set size [lsearch -exact $delay_cells $master]
    while {$size > 0} {
        replace_cell $name [lindex $delay_cells [expr {$size - 1}]]
        if {[hold_through $name] < $eco_hold_margin} {
            replace_cell $name [lindex $delay_cells $size]
            break
        }
        incr size -1
    }
    if {[get_property $cell ref_name] ne $master} {
        lappend swapped $name
        puts [format "trim: %s from %s to %s on the path to %s, hold %.3f ns through it" $name $master \
            [get_property $cell ref_name] $endpoint [hold_through $name]]
    }
}
puts [format "trim: %d delay cells shortened; WNS %.3f ns, hold %.3f ns before routing" [llength $swapped] \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Route the nets on the changed cells again, with every other cell locked, then fill and connect the supplies
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $swapped} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach name $swapped {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental -congestion_report_file $build/logs/6_trim_congestion.rpt -allow_congestion
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/logs/6_trim_drc.rpt -droute_end_iter $route_iterations -verbose 1
set channel [open $build/logs/6_trim_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/logs/6_trim_antennas.rpt]
puts "trim: $markers router markers, $antennas antenna violations after routing"
if {$markers || $antennas} {
    error "trim: the routed trim left $markers router markers and $antennas antenna violations"
}
save_stage 6_trim
