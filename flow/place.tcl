# Placement

source flow/common.tcl
load_stage $build/3_pdn.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal $min_layer-$max_layer

# Leave the scan enable's setup to shift mode, with its 40 ns period. The flow frees the enable only so
# that shift paths get hold repair later.
set_false_path -setup -from [get_ports scan_en]

# Give every tied pin a tie cell, so that placement sees no net across the block
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

# Place globally
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Merge neighbouring ties of one kind, up to eight loads a tie within a short reach
foreach {master pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lassign [$inst getLocation] x y
            lappend ties [list [expr {$y / [ord::microns_to_dbu $tie_reach]}] $x $inst]
        }
    }
    set kept 0
    set leader ""
    foreach tie [lsort -integer -index 0 [lsort -integer -index 1 $ties]] {
        lassign $tie y x inst
        set net [[$inst findITerm $pin] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$leader ne "" && $y == $leader_y && abs($x - $leader_x) <= [ord::microns_to_dbu $tie_reach]
                && $leader_loads + [llength $loads] <= 8 && ![llength [$net getBTerms]]} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $leader_net
            }
            incr leader_loads [llength $loads]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            continue
        }
        set leader $inst
        set leader_net $net
        set leader_x $x
        set leader_y $y
        set leader_loads [llength $loads]
        incr kept
    }
    puts "place: [llength $ties] $master cells merged into $kept"
}

# Put a buffer behind every scan port, since the chains end on these buffers' pins
proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
        $bterm disconnect
        set net NULL
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]_port]
        $bterm connect $net
    }
    return $net
}
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set scan_index 0
foreach port $scan_ports {
    foreach direction {in out} {
        set bterm [$block findBTerm scan_${direction}\[$port\]]
        if {$bterm eq "NULL"} { error "place: no port scan_${direction}\[$port\]" }
        set inst [odb::dbInst_create $block $buffer scan_${direction}_buffer_$scan_index]
        set inner [odb::dbNet_create $block scan_${direction}_chain_$scan_index]
        if {$direction eq "in"} {
            [$inst findITerm A] connect [port_net $bterm]
            [$inst findITerm X] connect $inner
        } else {
            [$inst findITerm A] connect $inner
            [$inst findITerm X] connect [port_net $bterm]
        }
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    incr scan_index
}

# Stitch the scan chains by location, one clock domain to a chain
set_dft_config -max_chains $scan_chains -clock_mixing no_mix -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in_buffer_{}/X" -scan_out_name_pattern "scan_out_buffer_{}/A"
execute_dft_plan
report_dft_plan

# Follow a clock pin back through gates and buffers to its clock port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach name {CLK A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} break
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Order the chains by clock domain onto the scan ports, router chains first
set chains {}
for {set index 0} {$index < [llength $scan_ports]} {incr index} {
    set head [$block findNet scan_in_chain_$index]
    set first ""
    foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal]} { set first $iterm }
    }
    if {$first eq ""} { error "place: no chain starts at scan port [lindex $scan_ports $index]" }
    set domain [clock_root [[$first getInst] findITerm CLK]]
    if {$domain ni $scan_domains} { error "place: chain $index starts in no known clock domain ($domain)" }
    lappend chains [list [lsearch $scan_domains $domain] $index $domain]
}
set port_nets {}
foreach port $scan_ports {
    lappend port_nets [[$block findBTerm scan_in\[$port\]] getNet] [[$block findBTerm scan_out\[$port\]] getNet]
}
set slot 0
foreach chain [lsort -integer -index 0 [lsort -integer -index 1 $chains]] {
    lassign $chain rank index domain
    foreach direction {in out} pin {A X} net [lrange $port_nets [expr {2 * $slot}] [expr {2 * $slot + 1}]] {
        set iterm [[$block findInst scan_${direction}_buffer_$index] findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    puts "place: chain $index ($domain) on scan port [lindex $scan_ports $slot]"
    incr slot
}

# Remove the ties that held the scan outputs before stitching
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            puts "place: removed idle tie [$inst getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

# Buffer every port that switches, including inputs under case analysis that buffer_ports skips
puts "place: buffering the ports"
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0 || [sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -buffer_name port_buffer_[$bterm getName] -net_name [$bterm getName]_buffered
    puts "place: buffered [$bterm getName]"
}

# Put the drivers of SRAM inputs at the outer edge of each macro's halo, in front of their pins, so that a long
# wire lies ahead of the driver, under the data limit, and not ahead of the SRAM pin with its tighter limit.
# Pins of one net that lie apart, or that share their net with other loads, get a buffer there instead.
proc placeable {x y} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 0 }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}
proc halo_edge {macro_box x y} {
    set step [ord::microns_to_dbu 1.0]
    set direction [expr {$y - [$macro_box yMin] < [$macro_box yMax] - $y ? -1 : 1}]
    set y [expr {$direction < 0 ? [$macro_box yMin] : [$macro_box yMax]}]
    for {set distance 0} {$distance < 80} {incr distance} {
        set y [expr {$y + $direction * $step}]
        if {[placeable $x $y]} { return [list $x $y] }
    }
    error "place: no row within 80 um in front of a pin at [ord::dbu_to_microns $x] um"
}
set moved 0
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set groups {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *CLK [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        dict lappend groups [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    dict for {name pins} $groups {
        # Split the net's pins on this macro where they lie apart
        set clusters {}
        set cluster {}
        foreach pin [lsort -integer -index 0 $pins] {
            if {[llength $cluster] && [lindex $pin 0] - [lindex $cluster end 0] > [ord::microns_to_dbu $pin_driver_span]} {
                lappend clusters $cluster
                set cluster {}
            }
            lappend cluster $pin
        }
        lappend clusters $cluster
        set net [$block findNet $name]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
        foreach cluster $clusters {
            set xs [lmap pin $cluster {lindex $pin 0}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            lassign [halo_edge [$inst getBBox] $x [lindex $cluster 0 1]] x y
            if {[llength $clusters] == 1 && $loads == [llength $cluster] && ![llength [$net getBTerms]]} {
                set driver [[$net getFirstOutput] getInst]
                $driver setLocation $x $y
                $driver setPlacementStatus PLACED
                incr moved
            } else {
                set sta_pins [lmap pin $cluster {get_pins [$inst getName]/[[[lindex $pin 2] getMTerm] getName]}]
                insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 -load_pins $sta_pins \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name sram_pin_driver_$buffered -net_name sram_pin_driver_net_$buffered
                incr buffered
            }
        }
    }
}
puts "place: $moved SRAM pin drivers moved to the halo edge, $buffered SRAM pin groups buffered there"

# Put each register that takes an SRAM output straight at its D pin at the halo edge in front of that pin, where
# move_sram_receivers is set. The top's BIST took the inbound map's read data 1.8 mm away, which a read of 7.29 ns
# at the aged slow corner cannot reach in one cycle with the map clocked with the registers.
set receivers 0
if {$move_sram_receivers} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
            set box [$iterm getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || [[$register getMaster] findMTerm CLK] eq "NULL"} continue
                lassign [halo_edge [$inst getBBox] $pin_x $pin_y] x y
                $register setLocation $x $y
                $register setPlacementStatus PLACED
                incr receivers
            }
        }
    }
}
puts "place: $receivers SRAM output registers moved to the halo edge"

# Repair slew, capacitance, fanout and setup on placement parasitics
puts "place: repairing the design"
estimate_parasitics -placement
# Free the test mode strap while repairing, because the repair skips a net that case analysis holds,
# and the strap still has slew, capacitance and fanout limits.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $repair_slew_margin -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
puts "place: repairing setup with a margin of $place_setup_margin ns"
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

# Repair again what the setup repair resized or unbuffered
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $repair_slew_margin -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# Legalize
detailed_placement
optimize_mirroring

# Strengthen the drivers of SRAM pins over the SRAMs' own slew limit, which the repair does not read
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] <= $macro_pin_slew} continue
        set driver [[$iterm getNet] getFirstOutput]
        set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
        if {$driver eq "NULL" || ![dict exists $stronger [[[$driver getInst] getMaster] getName]]} continue
        set master [dict get $stronger [[[$driver getInst] getMaster] getName]]
        replace_cell [[$driver getInst] getName] $master
        puts "place: [[$driver getInst] getName] to $master for [get_full_name $pin]"
    }
}

# Legalize the strengthened drivers
detailed_placement
check_placement
global_connect

# Report timing at the aged slow corner
estimate_parasitics -placement
check_setup -verbose
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "place: WNS %.3f ns, TNS %.3f ns at %s" [sta::worst_slack -max] [sta::total_negative_slack -max] $psr_corner]

save_stage 4_place
write_def $build/4_place.def
