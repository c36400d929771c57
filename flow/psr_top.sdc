# Top constraints

# Select mode and corner
if {[info exists ::psr_mode]} {
    set mode $::psr_mode
} else {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "psr_top.sdc: unknown mode $mode"
}
source build/grade/derate.tcl

# Clocks
if {$mode eq "func"} {
    create_clock -name clk_router -period 8.5 [get_ports clk_router]
    set_clock_uncertainty -setup 0.25 [get_clocks clk_router]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_router]
    create_clock -name clk_fabric -period 13.333 [get_ports clk_fabric]
    set_clock_uncertainty -setup 0.4 [get_clocks clk_fabric]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]
} else {
    create_clock -name clk_scan -period 40.0 [get_ports {clk_router clk_fabric}]
    set_clock_uncertainty -setup 0.4 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
    set held_ports [get_ports test_mode]
    # Hold test mode low in functional operation, where it is a static strap.
    set_case_analysis 0 [get_ports test_mode]
    if {![info exists ::psr_flow]} {
        set held_ports [concat $held_ports [get_ports {scan_en scan_in*}]]
        # Hold the scan inputs low in functional operation. The flow leaves them free so that shift paths get hold repair.
        set_case_analysis 0 [get_ports {scan_en scan_in*}]
    }
} else {
    set held_ports [get_ports {scan_en test_mode}]
    # Hold scan enable and test mode high while shifting.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Electrical limits
source build/grade/transition.tcl
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# Drive the clock ports too, except while a block's timing model is written, which would count the driver into every arc.
if {![info exists ::psr_abstract]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_*]
}
set_load 0.020 [all_outputs]

# Port groups
set cluster_ports [get_ports {clu*_in_* clu*_out_* clu*_tw_*}]
set link_ports [get_ports {chiplink_in_* chiplink_out_*}]
set ahb_ports [get_ports ahb_*]
set fabric_scan_ports {}
foreach port [get_ports {scan_in[19] scan_out[19]}] {
    if {$port ni $held_ports} {
        lappend fabric_scan_ports $port
    }
}
set reset_ports [get_ports {rst_router_n rst_fabric_n}]
set grouped [concat $cluster_ports $link_ports $ahb_ports [get_ports {scan_in[19] scan_out[19]}] $reset_ports $held_ports]
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {$port ni $grouped} {
        lappend data_ports $port
    }
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
proc set_budget {outside budget ports} {
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -max $budget $port
            set_input_delay {*}$outside -min 0.0 $port
        } else {
            set_output_delay {*}$outside -max $budget $port
            set_output_delay {*}$outside -min 0.0 $port
        }
    }
}
if {$mode eq "func"} {
    set router [at_mean_arrival clk_router]
    set fabric [at_mean_arrival clk_fabric]
    set_budget $router 3.4 $cluster_ports
    set_budget $router 4.25 $link_ports
    set_budget $fabric 6.0 $ahb_ports
    set_budget $fabric 4.25 $fabric_scan_ports
    set_budget $router 4.25 $data_ports
    set_input_delay {*}$router 0.0 [get_ports rst_router_n]
    set_input_delay {*}$fabric 0.0 [get_ports rst_fabric_n]
} else {
    set scan [at_mean_arrival clk_scan]
    set_budget $scan 10.0 [concat $cluster_ports $link_ports $ahb_ports $fabric_scan_ports $data_ports]
    set_input_delay {*}$scan 0.0 $reset_ports
}

# Clock crossings
if {$mode eq "func"} {
    # Bound words from the router to the fabric clock by the router period instead of an edge, because the
    # clocks are asynchronous and the bridge holds every word for two synchronizer stages.
    set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_router] -to [get_clocks clk_fabric]
    # Bound words from the fabric to the router clock in the same way.
    set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_router]
    if {[info exists ::psr_flow]} {
        # Hold every crossing word for 1.4 ns in the flow, so that its hold repair covers shift mode. There both
        # clock ports carry clk_scan and the two trees stand up to 1 ns apart at the bridge.
        set_min_delay 1.4 -ignore_clock_latency -from [get_clocks clk_router] -to [get_clocks clk_fabric]
        # And in the other direction.
        set_min_delay 1.4 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_router]
    } else {
        # A bounded crossing has no hold relation between the two clocks.
        set_false_path -hold -from [get_clocks clk_router] -to [get_clocks clk_fabric]
        # Nor in the other direction.
        set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_router]
    }
}

# Resets
set reset_bound [expr {$mode eq "func" ? 4.25 : 20.0}]
# Bound the asynchronous resets instead of timing them to an edge. In functional mode each reaches only its own
# synchronizer, and in shift mode test_mode bypasses the synchronizers to every register.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
# The resets are asynchronous, so they have no hold requirement at the registers.
set_false_path -hold -from $reset_ports
