# Top tree steps, sourced by the clock tree stage after the router clock's balance

# Delay the fabric clock's tree to the router clock's registers. In shift mode both clock ports carry the scan
# clock, so the bridge's crossing fields and the port registers of both clocks are timed against one another. A
# fabric tree 1.5 ns shorter than the router's broke hold on the crossing fields and the port skew there. Buffers
# go in one at a time right after the port, since each one's delay depends on what it drives.
foreach other $other_clock_ports {
    set port_term [$block findBTerm $other]
    set box [[lindex [$port_term getBPins] 0] getBBox]
    set at_x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    set at_y [expr {min(max([dbu [expr {([$box yMin] + [$box yMax]) / 2}]], $core_bottom + 5.0), $core_top - 5.0)}]
    for {set stage 0} {$stage < $fabric_balance_stages} {incr stage} {
        set target [expr {[mean_clock_arrival $clock_port $corner] - $fabric_balance_offset}]
        set mean [mean_clock_arrival $other $corner]
        puts [format "tree: %s registers at %.3f ns, aimed at %.3f ns" $other $mean $target]
        if {$target - $mean < $balance_tolerance} break
        set net [$port_term getNet]
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
        }]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $fabric_delay_cell -load_pins $loads \
            -location [list $at_x $at_y] -buffer_name clock_fabric_delay_$stage -net_name clock_fabric_delay_net_$stage
        estimate_parasitics -placement
    }
}

# Route the legs at the kit's width. The global router drops their double-width rule for congestion
# (GRT-0273), but the detailed router kept it, and a 0.4 um leg on the track at the edge of u_part3's clock pin
# clipped the abstract's obstruction below the pin (a Metal5 short in run top_final_2).
foreach net $leg_nets {
    $net setNonDefaultRule NULL
}
puts "tree: [llength $leg_nets] legs at the kit's width"

# Buffer any register clock pin that hangs far out on an inner net of the tree. The tree builder hangs a few
# registers on the nets that feed its leaf buffers, and one of them read 196 ps at typical in run top_final_3
# (limit 150 ps), where the ECO can only find the strongest buffer in front of it.
set clock_pin_slew 0.2
estimate_parasitics -placement
set far_index 0
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[get_property $pin slew_max] <= $clock_pin_slew} continue
    set net [get_nets -of_objects $pin]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {dbu $value}]
    insert_buffer -net $net -buffer_cell [lindex $clock_buffers end-1] -load_pins $pin -location $location \
        -buffer_name clock_pin_buffer_$far_index -net_name clock_pin_net_$far_index
    puts "tree: buffered [get_full_name $pin] beside its register"
    incr far_index
}
puts "tree: $far_index register clock pins buffered"
