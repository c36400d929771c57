# Worst data pin slews of a routed level

set psr_corner $::env(SLEW_CORNER)
source flow/common.tcl
read_db $build/[expr {[info exists ::env(SLEW_STAGE)] ? $::env(SLEW_STAGE) : "6_final"}].odb
read_sdc flow/$level.sdc
set clock_tree_built 1
read_sdc flow/$level.sdc
read_spef $::env(SLEW_SPEF)
puts "slew: $level at $psr_corner on $::env(SLEW_SPEF)"

# Rank every pin that a clock does not reach by its worse edge
set pins {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} continue
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} continue
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    lappend pins [list [get_full_name $pin] $slew]
}
if {![llength $pins]} { error "slew: no pin was timed" }
set count [expr {[info exists ::env(SLEW_COUNT)] ? $::env(SLEW_COUNT) : 10}]
foreach entry [lrange [lsort -real -decreasing -index 1 $pins] 0 [expr {$count - 1}]] {
    lassign $entry name slew
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter direction==output]
    set master [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts [format "slew: %-60s %.3f ns  driver %s" $name $slew $master]
}
