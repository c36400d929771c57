# Clock insertion, skew and transition across the levels

set clock_name clk_router
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_slew $::env(CLOCK_MAX_SLEW)
set sram_lead $::env(CLOCK_SRAM_LEAD)
set clock [get_clocks $clock_name]
if {$clock eq "" || ![$clock is_propagated]} {
    error "clock: $clock_name is not a propagated clock in this session"
}
set levels {top u_part0 u_part1 u_part2 u_part3}
set classes {register gate sram}
array set label {register registers gate "clock gates" sram "SRAM clock pins"}

proc on_router_clock {pin} {
    foreach item [get_property $pin clocks] {
        if {[get_full_name $item] eq $::clock_name} {
            return 1
        }
    }
    return 0
}

proc level_of {name} {
    expr {[regexp {^(u_part\d)/} $name -> instance] ? $instance : "top"}
}

proc describe {entry} {
    lassign $entry arrival slew name class
    format "%.3f ns at %s (%s)" $arrival $name $::label($class)
}

# Sort every load of the router clock into its sink class
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
foreach class $classes {
    set sinks($class) {}
}
set other_sinks {}
set diode_pins {}
set cell_kind [dict create]
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    if {[get_property $pin direction] ne "input" || ![on_router_clock $pin]} continue
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![dict exists $cell_kind $ref]} {
        set library_cell [lindex [get_lib_cells -quiet */$ref] 0]
        if {[string match RM_* $ref]} {
            set kind sram
        } elseif {$ref eq "sg13g2_antennanp"} {
            set kind diode
        } elseif {[string match sg13g2_*lgcp_* $ref]} {
            set kind gate
        } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            set kind tree
        } else {
            set kind cell
        }
        dict set cell_kind $ref $kind
    }
    set kind [dict get $cell_kind $ref]
    set name [get_full_name $pin]
    if {$kind eq "cell"} {
        set kind [expr {[dict exists $register_pins $name] ? "register" : "other"}]
    }
    switch $kind {
        tree {}
        diode { lappend diode_pins $name }
        other { lappend other_sinks "$name ($ref)" }
        default {
            lappend sinks($kind) [list [get_property $pin arrival_max_rise] $slew $name $kind [level_of $name]]
        }
    }
}
foreach class $classes {
    if {![llength $sinks($class)]} {
        error "clock: $clock_name reaches no $label($class)"
    }
}

# Report the range of each class in each level
puts [format "clock: %-8s %-16s %5s %9s %9s %14s  (ns)" level sinks count earliest latest transition]
foreach level $levels {
    foreach class $classes {
        set times {}
        set slews {}
        foreach entry $sinks($class) {
            if {[lindex $entry 4] ne $level} continue
            lappend times [lindex $entry 0]
            lappend slews [lindex $entry 1]
        }
        if {![llength $times]} {
            if {$class eq "register"} {
                error "clock: no $clock_name register found in $level"
            }
            puts [format "clock: %-8s %-16s %5d" $level $label($class) 0]
            continue
        }
        set times [lsort -real $times]
        puts [format "clock: %-8s %-16s %5d %9.3f %9.3f %14.3f" $level $label($class) [llength $times] \
            [lindex $times 0] [lindex $times end] [tcl::mathfunc::max {*}$slews]]
    }
}

# List every sink with its class
set report [open $::env(FLAT_OUT)/clock_tree.rpt w]
puts $report "# late rising arrival ns, transition ns, class, pin"
set all_sinks [lsort -real -index 0 [concat $sinks(register) $sinks(gate) $sinks(sram)]]
foreach entry $all_sinks {
    lassign $entry arrival slew name class
    puts $report [format "%.4f %.4f %-8s %s" $arrival $slew $class $name]
}
close $report

# Judge insertion over every sink
set failed {}
set latest_sink [lindex $all_sinks end]
set insertion [lindex $latest_sink 0]
puts [format "clock: insertion %.3f ns at %s against %.3f ns: %s" $insertion [lindex $latest_sink 2] $max_insertion \
    [expr {$insertion > $max_insertion ? "FAILED" : "met"}]]
if {$insertion > $max_insertion} {
    lappend failed insertion
}

# Judge skew over the registers and SRAM clock pins. A clock gate's clock pin leads its own registers by the
# gate's delay, so the gates are left out of the skew.
set skew_sinks [lsort -real -index 0 [concat $sinks(register) $sinks(sram)]]
set skew [expr {[lindex $skew_sinks end 0] - [lindex $skew_sinks 0 0]}]
puts "clock: [llength $sinks(register)] registers and [llength $sinks(sram)] SRAM clock pins in the skew"
puts "clock: earliest [describe [lindex $skew_sinks 0]]"
puts "clock: latest [describe [lindex $skew_sinks end]]"
puts [format "clock: skew %.3f ns against %.3f ns: %s" $skew $max_skew [expr {$skew > $max_skew ? "FAILED" : "met"}]]
if {$skew > $max_skew} {
    lappend failed skew
}

# Judge the slowest transition anywhere on the clock networks, sinks included
puts [format "clock: transition %.3f ns at %s against %.3f ns: %s" $worst_slew $worst_slew_pin $max_slew \
    [expr {$worst_slew > $max_slew ? "FAILED" : "met"}]]
if {$worst_slew > $max_slew} {
    lappend failed transition
}

# Antenna diodes on the clock nets take no clock: they stand outside the classes and the skew, and their
# transition counts above with every other clock pin
if {[llength $diode_pins]} {
    puts "clock: [llength $diode_pins] antenna diodes on the nets of $clock_name, first [lindex $diode_pins 0], left out of the sink classes"
}

# Flag loads of the router clock that belong to no class
foreach name [lrange $other_sinks 0 9] {
    puts "clock: unclassified sink $name"
}
if {[llength $other_sinks]} {
    puts "clock: [llength $other_sinks] sinks of $clock_name are no register, clock gate or SRAM clock pin"
    lappend failed "unclassified sinks"
}

# Find the clock pins that capture a pin's data
proc capture_clock_pins {endpoint} {
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} {
        return {}
    }
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin] || ![on_router_clock $pin]} continue
        if {[llength [get_timing_edges -from $pin -to $endpoint]]} {
            lappend found $pin
        }
    }
    return $found
}

# Compare each SRAM clock with the earliest clock that captures its read data. Both ends take the late
# arrival, as the skew does. The flat timing check judges the derated read path itself.
set lines {}
set checked 0
set late {}
set worst_margin ""
foreach entry $sinks(sram) {
    lassign $entry arrival slew name
    set pin [get_pins $name]
    set outputs {}
    foreach edge [get_timing_edges -from $pin] {
        set to [get_property $edge to_pin]
        if {[get_property $to direction] eq "output"} {
            lappend outputs $to
        }
    }
    if {![llength $outputs]} continue
    incr checked
    set captures [dict create]
    set uncaptured 0
    foreach endpoint [get_fanout -from [lsort -unique $outputs] -endpoints_only -flat] {
        set clock_pins [capture_clock_pins $endpoint]
        if {![llength $clock_pins]} {
            incr uncaptured
        }
        foreach clock_pin $clock_pins {
            dict set captures [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
        }
    }
    if {![dict size $captures]} {
        puts "clock: the read data of $name reach no register on $clock_name"
        lappend failed "SRAM read capture"
        continue
    }
    lassign [lsort -real -stride 2 -index 1 $captures] capture_pin capture_arrival
    set margin [expr {$capture_arrival - $arrival}]
    lappend lines [format "%7.3f %s %.3f %s %.3f %d %d" $margin $name $arrival \
        $capture_pin $capture_arrival [dict size $captures] $uncaptured]
    if {$margin < $sram_lead} {
        lappend late $name
    }
    if {$worst_margin eq "" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst [list $name $arrival $capture_pin $capture_arrival]
    }
}
set report [open $::env(FLAT_OUT)/sram_capture.rpt w]
puts $report "# margin ns, SRAM clock pin, its arrival ns, earliest capture pin, its arrival ns, capture pins, loads without one"
puts $report [join [lsort -real -index 0 $lines] \n]
close $report
if {!$checked || $worst_margin eq ""} {
    error "clock: no SRAM clock pin of $clock_name drives read data to a register"
}
lassign $worst worst_sram worst_sram_arrival worst_capture worst_capture_arrival
puts [format "clock: SRAM read capture over %d SRAM clock pins with read data, worst margin %.3f ns against %.3f ns: %s" $checked \
    $worst_margin $sram_lead [expr {[llength $late] ? "FAILED" : "met"}]]
puts [format "clock: worst SRAM clock %.3f ns at %s, earliest capture %.3f ns at %s" \
    $worst_sram_arrival $worst_sram $worst_capture_arrival $worst_capture]
if {[llength $late]} {
    puts [format "clock: %d SRAM clock pins lead their capture by less than %.3f ns, first %s" [llength $late] \
        $sram_lead [lindex $late 0]]
    lappend failed "SRAM read capture"
}

if {$unannotated} {
    lappend failed parasitics
}
if {[llength $failed]} {
    puts "clock: FAIL on [join [lsort -unique $failed] {, }]"
} else {
    puts "clock: PASS"
}
