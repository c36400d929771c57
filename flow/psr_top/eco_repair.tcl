# Top repairs, sourced by the routed ECO after the SRAM pins are buffered

# Strengthen the clock buffer in front of any register clock pin whose slew nears the limit. Sign-off holds clock
# pins to 150 ps at the typical corner, which the flow does not load; eco_clock_pin_slew stands for it at the aged
# slow corner.
set upsized 0
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[get_property $pin slew_max] <= $eco_clock_pin_slew} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set next [lsearch -exact $clock_buffers $master]
    if {$next < 0 || $next == [llength $clock_buffers] - 1} {
        puts "eco: [get_full_name $pin] slew [format %.3f [get_property $pin slew_max]] ns, driver $master left as it is"
        continue
    }
    replace_cell [get_full_name $cell] [lindex $clock_buffers [expr {$next + 1}]]
    puts "eco: [get_full_name $cell] to [lindex $clock_buffers [expr {$next + 1}]] for [get_full_name $pin]"
    incr upsized
}
puts "eco: $upsized clock buffers strengthened"
