# Top power grid

source flow/common.tcl
load_stage $build/2_scan.odb
set block [ord::get_db_block]

# Connect the supplies of cells, maps and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from Metal1 rails, TopMetal1 pairs in the spine and channels, and TopMetal2 power straps.
# Each pair stands close so that one fits in a channel, and the die width puts one in each edge channel.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_strap_width -spacing $channel_strap_spacing \
    -pitch $supply_strap_pitch -offset $channel_strap_offset
# Add the east channel's VSS strap, which the pair pattern puts 2.9 um from the east partitions and pdngen drops.
# Its channel repair strap ends below the north and above the south rails, which were then fed from the spine
# alone over 998 um, and the north rail carried 44.9% of its Metal1 limit in run release_1_3.
set core_width [ord::dbu_to_microns [[$block getCoreArea] dx]]
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset [expr {$core_width - $channel_strap_offset}] -nets VSS -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps. The halo spans the channels above and below
# each partition, whose rows are fed along their rails from the spine and the edge channels.
define_pdn_grid -name partition -macro -cells psr_part -grid_over_pg_pins \
    -halo [list $block_halo $channel $block_halo $channel]
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross the maps' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name map -macro -cells $macros -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid map -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid map -layers {Metal4 Metal5}
add_pdn_connect -grid map -layers {Metal5 TopMetal1}
pdngen

# Fail on a supply that does not reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
