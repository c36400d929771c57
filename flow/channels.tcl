# Routing resources in the channels beside the SRAMs
#
# Where a level sets route_channel_adjustments, the global router's layer adjustments are replaced by these in a
# channel of route_channel_width on each side of every SRAM, over the SRAM's height. At the top, the north
# partitions' configuration, sequencing and BIST pins face the maps across these channels, and with the level's
# Metal2 adjustment of 0.65 the router took nets around the whole partition by the die's edge (run top_final_6:
# net10225 from x 1205 to 7 um, 1.82 ns of slew at u_part0/cfg_write).

if {[info exists route_channel_adjustments]} {
    set channel_block [ord::get_db_block]
    set channel_count 0
    foreach inst [$channel_block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] \
            left bottom right top
        foreach {x0 x1} [list [expr {$left - $route_channel_width}] $left $right [expr {$right + $route_channel_width}]] {
            foreach {layer adjustment} $route_channel_adjustments {
                set_global_routing_region_adjustment [list $x0 $bottom $x1 $top] -layer $layer -adjustment $adjustment
            }
            incr channel_count
        }
    }
    puts "route: [join $route_channel_adjustments { }] in $channel_count channels of $route_channel_width um beside the SRAMs"
}
