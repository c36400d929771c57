# Clock insertion and skew across the levels

set clock_name clk_router
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set max_slew $::env(CLOCK_MAX_SLEW)
set clock [get_clocks $clock_name]
if {$clock eq "" || ![$clock is_propagated]} {
    error "clock: $clock_name is not a propagated clock in this session"
}

# Collect the late rising arrival at every clock pin that the router clock reaches
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set clocks {}
    foreach item [get_property $pin clocks] {
        lappend clocks [get_full_name $item]
    }
    if {$clock_name ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_part\d)/} $name -> instance] ? $instance : "top"}]
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros [list $arrival $name $level]
    } else {
        lappend registers [list $arrival $name $level]
    }
}
if {![llength $registers]} {
    error "clock: $clock_name reaches no register"
}

# Report the range of each level
set report [open $::env(FLAT_OUT)/clock_tree.rpt w]
foreach level {top u_part0 u_part1 u_part2 u_part3} {
    set times {}
    foreach entry $registers {
        if {[lindex $entry 2] eq $level} { lappend times [lindex $entry 0] }
    }
    if {![llength $times]} {
        error "clock: no $clock_name register found in $level"
    }
    set times [lsort -real $times]
    puts [format "clock: %-8s %5d registers, insertion %.3f to %.3f ns" $level [llength $times] \
        [lindex $times 0] [lindex $times end]]
}

# Judge insertion and skew over every register of both levels
set sorted [lsort -real -index 0 $registers]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
foreach entry $sorted {
    puts $report [format "%.4f %s" {*}[lrange $entry 0 1]]
}
close $report
puts [format "clock: %d registers, earliest %.3f ns at %s" [llength $sorted] $earliest $earliest_pin]
puts [format "clock: latest %.3f ns at %s" $latest $latest_pin]
set failed {}
if {$latest > $max_insertion} {
    lappend failed insertion
}
puts [format "clock: insertion %.3f ns against %.3f ns: %s" $latest $max_insertion \
    [expr {$latest > $max_insertion ? "FAILED" : "met"}]]
if {$skew > $max_skew} {
    lappend failed skew
}
puts [format "clock: skew %.3f ns against %.3f ns: %s" $skew $max_skew [expr {$skew > $max_skew ? "FAILED" : "met"}]]

# Hold the SRAM clock pins to the insertion limit too, since they are sinks of the same tree
if {[llength $macros]} {
    set sorted [lsort -real -index 0 $macros]
    lassign [lindex $sorted end] macro_latest macro_pin
    puts [format "clock: %d SRAM clock pins, insertion %.3f to %.3f ns, latest at %s" [llength $sorted] \
        [lindex $sorted 0 0] $macro_latest $macro_pin]
    if {$macro_latest > $max_insertion} {
        lappend failed "SRAM insertion"
    }
}

# Find the slowest transition anywhere on the clock network
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
if {$worst_slew > $max_slew} {
    lappend failed transition
}
puts [format "clock: transition %.3f ns at %s against %.3f ns: %s" $worst_slew $worst_slew_pin $max_slew \
    [expr {$worst_slew > $max_slew ? "FAILED" : "met"}]]

if {$unannotated} {
    lappend failed parasitics
}
if {[llength $failed]} {
    puts "clock: FAIL on [join $failed {, }]"
} else {
    puts "clock: PASS"
}
