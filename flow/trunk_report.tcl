# Clock trunk report

set level $::env(PSR_LEVEL)
set build [expr {[info exists ::env(PSR_BUILD)] ? $::env(PSR_BUILD) : "build/$level"}]
source flow/$level/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set odb [expr {[info exists ::env(PSR_TRUNK_ODB)] ? $::env(PSR_TRUNK_ODB) : "$build/6_final.odb"}]
if {[info exists ::env(PSR_TRUNK_LAYER)]} {
    set trunk_layer $::env(PSR_TRUNK_LAYER)
}
# Levels that draw no pin stubs count only the via landings as pin access
if {![info exists trunk_access_max]} {
    set trunk_access_max $trunk_min_segment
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
if {![file exists $odb]} {
    puts "trunk: FAILED, no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $trunk_layer]
if {$layer eq "NULL"} {
    puts "trunk: FAILED, no layer $trunk_layer"
    exit 1
}
set double_width [expr {2 * [ord::dbu_to_microns [$layer getWidth]]}]
puts [format "trunk: %s from %s, trunk layer %s, double width %.3f um, trunk segments from %.1f um, pin access up to %.1f um" \
    $level $odb $trunk_layer $double_width $trunk_min_segment $trunk_access_max]
puts "trunk: lengths include each end's extension, and via stacks give their layers and cut levels"

proc um {value} { return [ord::dbu_to_microns $value] }
proc point {x y} { return [format "(%.2f %.2f)" [um $x] [um $y]] }

# List every trunk, branch and leg segment with its layer, width, length and end points, and judge those on the
# trunk layer and those too long for pin access
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets 0
set failures 0
set summary {}
puts [format "%-26s %-7s %-10s %8s %9s  %-20s %-20s %s" net kind layer width_um length_um from to double]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![string match clock_trunk* [$net getName]]} continue
    incr nets
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "trunk: FAILED, $name is not routed"
        incr failures
        continue
    }
    set trunk_length 0.0
    set good_length 0.0
    set access_length 0.0
    set stacks {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set key [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                dict lappend stacks $key [list [[$via getBottomLayer] getRoutingLevel] [[$via getBottomLayer] getName] \
                    [[$via getTopLayer] getName]]
                continue
            }
            set shape_layer [[$shape getTechLayer] getName]
            set dx [$shape getDX]
            set dy [$shape getDY]
            set width [um [expr {min($dx, $dy)}]]
            set length [um [expr {max($dx, $dy)}]]
            if {$dx >= $dy} {
                set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set ends [list [point [$shape xMin] $middle] [point [$shape xMax] $middle]]
            } else {
                set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set ends [list [point $middle [$shape yMin]] [point $middle [$shape yMax]]]
            }
            if {$length < $trunk_min_segment || ($shape_layer ne $trunk_layer && $length <= $trunk_access_max)} {
                set access_length [expr {$access_length + $length}]
                puts [format "%-26s %-7s %-10s %8.3f %9.2f  %-20s %-20s %s" $name access $shape_layer $width $length {*}$ends -]
                continue
            }
            set trunk_length [expr {$trunk_length + $length}]
            set good [expr {$shape_layer eq $trunk_layer && $width >= $double_width - 0.001}]
            if {$good} {
                set good_length [expr {$good_length + $length}]
            } else {
                incr failures
            }
            puts [format "%-26s %-7s %-10s %8.3f %9.2f  %-20s %-20s %s" $name trunk $shape_layer $width $length {*}$ends \
                [expr {$good ? "yes" : "no"}]]
        }
    }
    dict for {key vias} $stacks {
        set vias [lsort -integer -index 0 $vias]
        puts [format "%-26s %-7s %-10s %8s %9s  %-20s %-20s %s" $name stack "[lindex $vias 0 1]-[lindex $vias end 2]" - - \
            [point {*}$key] "[llength $vias] [expr {[llength $vias] == 1 ? "via" : "vias"}]" -]
    }
    if {$trunk_length == 0} {
        puts "trunk: $name has no segment beyond pin access"
        incr failures
    }
    lappend summary [format "trunk: %s %.1f um of trunk, %.1f um on %s at double width, %.1f um of pin access, %d via stacks" \
        $name $trunk_length $good_length $trunk_layer $access_length [dict size $stacks]]
}
foreach line $summary {
    puts $line
}

# Fail on any segment off the trunk layer or under double width
if {!$nets} {
    puts "trunk: FAILED, no clock_trunk nets in $odb"
    exit 1
}
if {$failures} {
    puts "trunk: FAILED, $failures segments or nets off $trunk_layer or under double width"
    exit 1
}
puts "trunk: $nets nets passed"
