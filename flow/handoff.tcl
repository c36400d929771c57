# Hand-off views

set level $::env(PSR_LEVEL)
set root $::env(HANDOFF_BUILD)
set build $root/$level
set signoff $::env(HANDOFF_SIGNOFF)/$level
set out $::env(HANDOFF_OUT)/$level
set task $::env(HANDOFF_TASK)
source flow/$level/settings.tcl
set_thread_count 4

proc fail {message} {
    puts "handoff: FAILED, $message"
    exit 1
}

if {$task eq "views"} {
    read_db $build/6_final.odb
    set block [ord::get_db_block]
    set supplies {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            lappend supplies [$port getName]
        }
    }
    set supplies [lsort $supplies]

    # Write the netlists with and without supply pins
    write_verilog $out/$level.v
    write_verilog -include_pwr_gnd $out/$level.pg.v
    puts "handoff: $level wrote $level.v and $level.pg.v from 6_final.odb"

    # Write the abstract where the flow has none, as the partition's is written
    set lef $out/$level.lef
    if {$::env(HANDOFF_WRITE_LEF)} {
        write_abstract_lef -bloat_occupied_layers $lef
        puts "handoff: $level wrote $level.lef from 6_final.odb"
    }

    # Check the abstract's pins against the database
    set channel [open $lef]
    set text [read $channel]
    close $channel
    set pin_names [lsort [lmap {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {set name}]]
    set port_names [lsort [lmap port [$block getBTerms] {$port getName}]]
    if {$pin_names ne $port_names} {
        fail "$level.lef has [llength $pin_names] pins, the database [llength $port_names] ports"
    }
    set lef_supplies [lsort [lmap {match name} [regexp -all -inline {PIN\s+(\S+)\s+(?:DIRECTION\s+\S+\s*;\s*)?USE\s+(?:POWER|GROUND)} $text] {set name}]]
    if {![llength $supplies] || $lef_supplies ne $supplies} {
        fail "$level.lef has supply pins {$lef_supplies}, the database {$supplies}"
    }
    set obstructions [regexp -all -line {^\s*OBS\s*$} $text]
    if {!$obstructions} {
        fail "$level.lef has no obstructions"
    }
    puts "handoff: $level.lef has [llength $pin_names] pins of [llength $port_names] ports, supplies $lef_supplies, obstructions"

    # List the masters that the GDS must hold
    set masters [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
    set channel [open $out/logs/masters.txt w]
    puts $channel [join $masters \n]
    close $channel
    puts "handoff: $level places [llength $masters] masters"
    exit 0
}

if {$task ne "model"} {
    fail "unknown task $task"
}

# Load one corner and one mode, as the flow's abstract does
set psr_corner $::env(PSR_CORNER)
set psr_mode $::env(HANDOFF_MODE)
if {$psr_mode ni {func shift}} {
    fail "unknown mode $psr_mode"
}
# The functional model keeps the name that the flow gives it; the shift model names its mode
set model_name [expr {$psr_mode eq "func" ? "${level}_$psr_corner" : "${level}_shift_$psr_corner"}]
set psr_flow 1
set clock_tree_built 1
set cells [regsub {_eol$} $psr_corner {}]
set srams [regsub {m40C$} $cells {m55C}]
read_liberty build/grade/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
    read_liberty build/grade/lib/${macro}_$srams.lib
}
# A block is read as its functional model from the flow, which the top's sign-off read, or as the shift model that
# this hand-off wrote before
foreach block_name $blocks {
    if {$psr_mode eq "func"} {
        read_liberty $root/$block_name/${block_name}_$psr_corner.lib
    } else {
        set block_lib $::env(HANDOFF_OUT)/$block_name/lib/${block_name}_shift_$psr_corner.lib
        if {![file exists $block_lib]} {
            fail "$block_lib is missing, so the shift model of $level cannot be written"
        }
        read_liberty $block_lib
    }
}
read_db $build/6_final.odb

# Read the parasitics that sign-off timed at this corner, with the divider that sign-off wrote into them
set spef $signoff/parasitics/$psr_corner.spef
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Leave the clock ports undriven, since the model would count the driver into every arc. The mode's case analysis
# (scan enable and test mode low in func, high in shift) comes from the same constraints.
set psr_abstract 1
read_sdc flow/$level.sdc

# Write and check the model
file mkdir $out/lib
set lib $out/lib/$model_name.lib
write_timing_model -library_name $model_name -cell_name $level $lib
set channel [open $lib]
set text [read $channel]
close $channel
set ports [llength [[ord::get_db_block] getBTerms]]
set pins [regexp -all -line {^\s*pin\(} $text]
set arcs [regexp -all -line {^\s*timing\(} $text]
if {![regexp "cell \\(\"$level\"\\)" $text] || $pins != $ports || !$arcs} {
    fail "$model_name.lib has $pins pins for $ports ports and $arcs timing groups"
}
puts "handoff: $level wrote lib/$model_name.lib in mode $psr_mode, $pins pins, $arcs timing groups, parasitics from sign-off"
