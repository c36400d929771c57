# Partition power grid

source flow/common.tcl
load_stage $build/2_scan.odb
set block [ord::get_db_block]

# Connect the supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from Metal1 rails and the TopMetal1 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset $supply_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $macros -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Fail on a supply that does not reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
