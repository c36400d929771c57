# Flow session set-up

set level $::env(PSR_LEVEL)
set build [expr {[info exists ::env(PSR_BUILD)] ? $::env(PSR_BUILD) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count 4

# Time the functional mode at the aged slow corner unless told otherwise, with the scan enable free
set psr_mode func
set psr_corner [expr {[info exists ::env(PSR_CORNER)] ? $::env(PSR_CORNER) : "slow_1p08V_125C_eol"}]
set psr_flow 1

# Read the layouts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/$block.lef
}

# Read the timing views of one corner
proc read_corner {corner args} {
    global macros blocks sram_dir
    set cells [regsub {_eol$} $corner {}]
    set srams [regsub {m40C$} $cells {m55C}]
    read_liberty {*}$args build/grade/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macros {
        read_liberty {*}$args build/grade/lib/${macro}_$srams.lib
    }
    foreach block $blocks {
        read_liberty {*}$args build/$block/${block}_$corner.lib
    }
}

# Load several corners only where they share one derate, since the derate is set once for the session
if {[info exists psr_corners]} {
    if {[llength [lsort -unique [lmap corner $psr_corners {string match *_eol $corner}]]] != 1} {
        error "flow: corners $psr_corners do not share one derate"
    }
    set psr_corner [lindex $psr_corners 0]
    define_corners {*}$psr_corners
    foreach corner $psr_corners {
        read_corner $corner -corner $corner
    }
} else {
    read_corner $psr_corner
}

# Read a stage's database with its constraints and wire models
proc load_stage {odb} {
    global level
    puts "flow: reading $odb"
    read_db $odb
    read_sdc flow/$level.sdc
    source $::platform/setRC.tcl
}

# Write a stage's database
proc save_stage {name} {
    global build
    set path $build/$name.odb
    write_db $path
    puts "flow: wrote $path"
}

# The open column beside a macro where a net that would cross it between the rows above and below is split, as
# {x y} in microns, or nothing for a macro too near the core's top or bottom. Left and right are the macro's edges
# and x is where the net's pins lie on average. With crossing_both_sides, the column stands on the side nearer x
# where that side has room, so that the nets of a wide macro pair share both channels. At the top, every crossing
# of the maps went to the west channel beside the trunk in run top_final_5, and global routing overflowed there.
proc crossing_column {left bottom right top x} {
    global crossing_gap crossing_both_sides
    set core [[ord::get_db_block] getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
        core_left core_bottom core_right core_top
    if {$bottom - $core_bottom < 20 || $core_top - $top < 20} { return {} }
    set west [expr {$left - $crossing_gap}]
    set east [expr {$right + $crossing_gap}]
    set west_room [expr {$left - $core_left > 2 * $crossing_gap}]
    set east_room [expr {$core_right - $right > 2 * $crossing_gap}]
    if {[info exists crossing_both_sides] && $crossing_both_sides && $west_room && $east_room} {
        set column [expr {$x - $left < $right - $x ? $west : $east}]
    } else {
        set column [expr {$core_right - $right > $left - $core_left ? $east : $west}]
    }
    return [list $column [expr {($bottom + $top) / 2}]]
}
