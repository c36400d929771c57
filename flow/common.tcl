# Flow session set-up

set level $::env(PSR_LEVEL)
set build [expr {[info exists ::env(PSR_BUILD)] ? $::env(PSR_BUILD) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
# Slew margin of every repair_design in percent of the limit, unless the level sets its own
if {![info exists repair_slew_margin]} {
    set repair_slew_margin 20
}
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

# Split every net of the given signal types that would cross an SRAM between the rows above and below it, at a
# buffer in the open column beside the SRAM, and return the number of buffers. Nothing runs upright over an SRAM
# below Metal5, and the global router takes no detour that long. The buffers are named after prefix.
proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
proc split_sram_crossings {types prefix} {
    global macros clock_buffers
    set block [ord::get_db_block]
    lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top
    set split 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $macros} continue
        lassign [microns [$macro getBBox]] left bottom right top
        if {$bottom - $core_bottom < 20 || $core_top - $top < 20} continue
        foreach net [$block getNets] {
            if {[$net getSigType] ni $types || [$net isSpecial] || [llength [$net getITerms]] < 2} continue
            if {[$net getNonDefaultRule] ne "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [microns [$driver getBBox]] x y
            if {$x < $left || $x > $right || ($y > $bottom && $y < $top)} continue
            set far {}
            set far_xs [list $x]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [microns [$iterm getBBox]] load_x load_y
                if {$load_x < $left || $load_x > $right} continue
                if {($y <= $bottom && $load_y >= $top) || ($y >= $top && $load_y <= $bottom)} {
                    lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                    lappend far_xs $load_x
                }
            }
            if {![llength $far]} continue
            set column [crossing_column $left $bottom $right $top [expr {[tcl::mathop::+ {*}$far_xs] / [llength $far_xs]}]]
            set cell [expr {[$net getSigType] eq "CLOCK" ? [lindex $clock_buffers end-1] : "sg13g2_buf_4"}]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell -load_pins $far \
                -location $column -buffer_name ${prefix}_$split
            incr split
        }
    }
    return $split
}

# The loads of a clock net that end there, as timing pins: every input except those of a buffer, inverter or clock
# gate that passes the clock on to further loads. A delay buffer in front of a leaf takes these, so that a register
# that hangs on an inner net of the tree does not take the branches beside it behind the buffer.
proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter direction==input] {
        set cell [get_cells -of_objects $pin]
        set passes 0
        if {[regexp {^sg13g2_(buf|inv|[a-z]*lgcp)_} [get_property $cell ref_name]]} {
            foreach output [get_pins -quiet -of_objects $cell -filter direction==output] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && [llength [get_pins -quiet -of_objects $next -filter direction==input]]} { set passes 1 }
            }
        }
        if {!$passes} { lappend loads $pin }
    }
    return $loads
}
