# Clock trunk report

set level $::env(PSR_LEVEL)
set build build/$level
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set odb [expr {[info exists ::env(PSR_TRUNK_ODB)] ? $::env(PSR_TRUNK_ODB) : "$build/6_final.odb"}]
if {[info exists ::env(PSR_TRUNK_LAYER)]} {
    set trunk_layer $::env(PSR_TRUNK_LAYER)
}

# Read the routed database
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/$block.lef
}
read_db $odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $trunk_layer]
if {$layer eq "NULL"} {
    puts "trunk: FAILED, no layer $trunk_layer"
    exit 1
}
set double_width [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
puts [format "trunk: %s from %s, trunk layer %s, double width %.3f um, segments from %.1f um" \
    $level $odb $trunk_layer $double_width $trunk_min_segment]

# List the wire segments of every trunk net, and judge those longer than a via landing
puts [format "%-24s %-10s %9s %10s  %s" net layer width_um length_um double]
set segments 0
set failures 0
set landings 0
set nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {![string match clock_trunk* [$net getName]]} continue
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "trunk: [$net getName] is not routed"
        incr failures
        continue
    }
    set total 0.0
    set on_layer 0.0
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            lappend shapes [list [[$shape getTechLayer] getName] [$shape getDX] [$shape getDY]]
        }
    }
    foreach shape $shapes {
        lassign $shape name dx dy
        set width [ord::dbu_to_microns [expr {min($dx, $dy)}]]
        set length [ord::dbu_to_microns [expr {max($dx, $dy)}]]
        if {$length < $trunk_min_segment} {
            incr landings
            continue
        }
        incr segments
        set total [expr {$total + $length}]
        set good [expr {$name eq $trunk_layer && $width >= $double_width - 0.001}]
        if {$good} {
            set on_layer [expr {$on_layer + $length}]
        } else {
            incr failures
        }
        puts [format "%-24s %-10s %9.3f %10.2f  %s" [$net getName] $name $width $length [expr {$good ? "yes" : "no"}]]
    }
    puts [format "trunk: %s %.1f um, %.1f um on %s at double width" [$net getName] $total $on_layer $trunk_layer]
}

# Fail on any segment off the trunk layer or under double width
if {!$nets} {
    puts "trunk: FAILED, no clock_trunk nets in $odb"
    exit 1
}
puts "trunk: $nets nets, $segments segments, $landings via landings under $trunk_min_segment um"
if {$failures} {
    puts "trunk: FAILED, $failures segments off $trunk_layer or under double width"
    exit 1
}
puts "trunk: passed"
