# Clock network power of one stage's database, estimated on the workload activity of a sign-off run.
#
#   PSR_LEVEL=psr_part PSR_CORNER=typ_1p20V_25C ESTIMATE_ODB=build/psr_part/5_cts.odb \
#   ESTIMATE_ACTIVITY=build/signoff/psr_part/activity/activity.tcl openroad -exit scripts/clock_power_estimate.tcl
#
# Pins that the activity file names take its toggle density and duty; cells that a stage added since (new tree
# buffers) take what OpenSTA propagates from their inputs. Wires come from placement estimates, so a stage can be
# judged before routing. An instance whose output carries a clock counts as the clock network, as in
# scripts/power_breakdown.py. On the final database of release 1.2's partition this gave 3.691 mW for the clock
# network against sign-off's 3.71 mW (run record power_1_2).
set clock_tree_built 1
foreach name {ESTIMATE_ODB ESTIMATE_ACTIVITY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "estimate: $name names no file"
    }
}
source flow/common.tcl
load_stage $::env(ESTIMATE_ODB)
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.10E-04
estimate_parasitics -placement
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)
if {![array exists ::so::activity] || ![array size ::so::activity]} {
    error "estimate: $::env(ESTIMATE_ACTIVITY) sets no activity"
}
set clock 0.0
set cells 0
set all 0.0
set by_cell {}
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set all [expr {$all + $power}]
    set is_clock 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} { set is_clock 1 }
    }
    if {!$is_clock} continue
    set clock [expr {$clock + $power}]
    incr cells
    dict incr count [get_property $inst ref_name]
    set ref [get_property $inst ref_name]
    dict set by_cell $ref [expr {([dict exists $by_cell $ref] ? [dict get $by_cell $ref] : 0.0) + $power}]
}
puts [format "estimate: %s clock network %d cells, %.3f mW; every cell %.3f mW" [file tail $::env(ESTIMATE_ODB)] \
    $cells [expr {$clock * 1e3}] [expr {$all * 1e3}]]
foreach ref [lsort [dict keys $by_cell]] {
    puts [format "estimate:   %-16s %5d cells %.3f mW" $ref [dict get $count $ref] [expr {[dict get $by_cell $ref] * 1e3}]]
}
