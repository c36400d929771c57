# Worst arrival and required time on each interface of one level, as sign-off times it
#
# Environment: BUDGET_LEVEL (psr_part or psr_top), BUDGET_CORNER, BUDGET_CHECK (max or min), BUDGET_SIGNOFF (the
# level's sign-off folder), BUDGET_PART_LIB_DIR (where the partition's models lie, for psr_top), BUDGET_OUT (a TSV
# file). Reads the sign-off database, its parasitics at the corner and the effective constraints of mode func, with
# the kit's Liberty as sign-off reads it, and writes one row per interface and direction. One corner a session.

set level $::env(BUDGET_LEVEL)
set signoff $::env(BUDGET_SIGNOFF)
set out $::env(BUDGET_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
    puts "budget: FAILED, $message"
    exit 1
}

# The interfaces of each level, by port pattern; every signal port must fall in exactly one
if {$level eq "psr_top"} {
    set interfaces {
        clu0 {clu0_*} clu1 {clu1_*} clu2 {clu2_*} clu3 {clu3_*} chiplink {chiplink_*} timestep {ts_*}
        ahb {ahb_*} bist {bist_*} scan {scan_* test_mode} reset {rst_router_n rst_fabric_n}
    }
} else {
    set interfaces {
        cluster {clu_*} crossbar {xbar_*} configuration {cfg_*} sequencer {seq_*} bist {bist_*}
        scan {scan_* test_mode} reset {rst_router_n} identity {part_id*}
    }
}

set rows {}
set corner $::env(BUDGET_CORNER)
set check $::env(BUDGET_CHECK)
if {1} {
    set cell_corner [regsub {_eol$} $corner {}]
    set sram_corner [regsub {m40C$} $cell_corner {m55C}]
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    }
    if {$level eq "psr_top"} {
        read_liberty $::env(BUDGET_PART_LIB_DIR)/psr_part_$corner.lib
    }
    read_db $signoff/layout/final.odb
    set spef $signoff/parasitics/$corner.spef
    set sdc $signoff/timing/func/$corner/effective.sdc
    foreach file [list $spef $sdc] {
        if {![file exists $file]} {
            fail "$file is missing"
        }
    }
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    # The effective constraints were written with capacitance in fF
    set_cmd_units -time ns -capacitance fF -resistance kOhm
    read_sdc $sdc
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    # Read the parasitics again after the constraints, as sign-off does, since the timer keeps each net's reduced
    # model from before the constraints' loads
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set design_worst [expr {[sta::worst_slack_cmd $check] * 1e9}]
    puts [format "budget: %s worst %s slack of the whole level %.3f ns at %s" $level $check $design_worst $corner]

    # Every signal port belongs to one interface
    set claimed {}
    foreach {name patterns} $interfaces {
        foreach pattern $patterns {
            foreach port [get_ports -quiet $pattern] {
                if {[dict exists $claimed [get_full_name $port]]} {
                    fail "[get_full_name $port] is in [dict get $claimed [get_full_name $port]] and $name"
                }
                dict set claimed [get_full_name $port] $name
            }
        }
    }
    foreach port [get_ports *] {
        set port_name [get_full_name $port]
        if {$port_name in {VDD VSS} || [string match clk_* $port_name]} continue
        if {![dict exists $claimed $port_name]} {
            fail "port $port_name is in no interface"
        }
    }

    foreach {name patterns} $interfaces {
        set ports {}
        foreach pattern $patterns {
            lappend ports {*}[get_ports -quiet $pattern]
        }
        foreach direction {in out} {
            set chosen [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
            set chosen_names [lmap port $chosen {get_full_name $port}]
            set group [lmap port $ports {expr {[get_full_name $port] in $chosen_names ? $port : [continue]}}]
            if {![llength $group]} continue
            if {$direction eq "in"} {
                set ends [find_timing_paths -from $group -path_delay $check -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $group -path_delay $check -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                if {$worst eq "" || [$end slack] < [$worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                lappend rows [list $name $direction [llength $group] $corner $check - - - - - "no constrained path in mode func"]
                continue
            }
            set path [$worst path]
            # The path lists its pins from the endpoint back to the start; the timer works in seconds
            # and, where the clock is propagated, from the clock port: name the launching register's clock pin, the
            # last clock pin before the data (a partition counts as its clk_router pin), since a clock gate's comes first
            set start [get_full_name [lindex [$path pins] end]]
            foreach pin [lreverse [$path pins]] {
                if {[regexp {/(CLK|A_CLK|B_CLK|clk_router)$} [get_full_name $pin]]} {
                    set start [get_full_name $pin]
                }
            }
            set endpoint [get_full_name [[$worst vertex] pin]]
            lappend rows [list $name $direction [llength $group] $corner $check \
                [format %.3f [expr {[$worst data_arrival_time] * 1e9}]] \
                [format %.3f [expr {[$worst data_required_time] * 1e9}]] [format %.3f [expr {[$worst slack] * 1e9}]] $start $endpoint ""]
        }
    }
}

# The clock's arrival at each partition's clock pin, the latency ahead of the partition's own
if {$level eq "psr_top"} {
    foreach instance [get_cells -filter "ref_name == psr_part" *] {
        set pin [get_pins [get_full_name $instance]/clk_router]
        set arrival [get_property $pin [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        lappend rows [list clock_pin - 1 $corner $check [format %.3f $arrival] - - clk_router [get_full_name $pin] \
            "arrival of clk_router at the partition's clock pin"]
    }
}
lappend rows [list all - - $corner $check - - [format %.3f $design_worst] - - "worst slack of every path of the level"]
set file [open $out w]
puts $file [join {interface direction ports corner check arrival_ns required_ns slack_ns from to note} \t]
foreach row $rows {
    puts $file [join $row \t]
    puts "budget: [join $row { }]"
}
close $file
puts "budget: $level wrote [llength $rows] rows to $out"
