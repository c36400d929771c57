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

# Metal5 straps across the core, outside the SRAMs' macro grids. Metal5 runs parallel to the Metal1 rails, so the
# grid builder finds no via between them and reports the rails near a Metal5 strap of its own core grid as
# unconnected channels: the straps are drawn here instead, each centred between two rails, clear of the rails' via
# stacks, and joined to the TopMetal1 straps by the grid builder on the existing shapes.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set half_width [expr {round($core_strap_width * $dbu / 2)}]
set core_straps 0
foreach net_name {VDD VSS} first $core_strap_first {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set centre [expr {[$core yMin] + round($first * $dbu)}]} {$centre + $half_width <= [$core yMax]} \
        {incr centre [expr {round($core_strap_pitch * $dbu)}]} {
        set y0 [expr {$centre - $half_width}]
        set y1 [expr {$centre + $half_width}]
        # The spans of the core's width that no SRAM keep-out covers at this height
        set spans [list [list [$core xMin] [$core xMax]]]
        foreach keepout $keepouts {
            lassign $keepout kx0 ky0 kx1 ky1
            if {$y1 <= $ky0 || $y0 >= $ky1} continue
            set cut {}
            foreach span $spans {
                lassign $span x0 x1
                if {$x1 <= $kx0 || $x0 >= $kx1} {
                    lappend cut $span
                    continue
                }
                if {$x0 < $kx0} {lappend cut [list $x0 $kx0]}
                if {$x1 > $kx1} {lappend cut [list $kx1 $x1]}
            }
            set spans $cut
        }
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 - $x0 < round($supply_strap_pitch * $dbu)} continue
            odb::dbSBox_create $swire $metal5 $x0 $y0 $x1 $y1 STRIPE
            incr core_straps
        }
    }
}
puts "pdn: $core_straps Metal5 core straps"
pdngen -reset
define_pdn_grid -name core_metal5 -existing
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}
pdngen

# Fail on a supply that does not reach the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
