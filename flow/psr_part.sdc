# Partition constraints

# Select mode and corner
if {[info exists ::psr_mode]} {
    set mode $::psr_mode
} else {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "psr_part.sdc: unknown mode $mode"
}
source build/grade/derate.tcl

# Clocks
if {$mode eq "func"} {
    create_clock -name clk_router -period 8.5 [get_ports clk_router]
    set_clock_uncertainty -setup 0.25 [get_clocks clk_router]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_router]
    set port_clock clk_router
} else {
    create_clock -name clk_scan -period 40.0 [get_ports clk_router]
    set_clock_uncertainty -setup 0.4 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
    set port_clock clk_scan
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
# Drive every port, clocks too, except while a block's timing model is written, which would count the driver into
# every arc.
if {![info exists ::psr_abstract]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk_*]
}
set_load 0.020 [all_outputs]

# Port groups
set cluster_ports [get_ports {clu_in_* clu_out_* clu_tw_*}]
set reset_ports [get_ports rst_router_n]
set data_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {$port ni $cluster_ports && $port ni $reset_ports && $port ni $held_ports} {
        lappend data_ports $port
    }
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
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

# Cluster links pass only the top's port buffers and at most 30 um of channel, so they get the top's 3.4 ns
# and 0.6 ns of top wiring. The other ports face registers in the top's spine and split the period evenly.
if {$mode eq "func"} {
    set_budget $outside 4.0 $cluster_ports
    set_budget $outside 4.25 $data_ports
} else {
    set_budget $outside 10.0 [concat $cluster_ports $data_ports]
}

# Reset
set_input_delay {*}$outside 0.0 $reset_ports
set reset_bound [expr {$mode eq "func" ? 4.25 : 20.0}]
# Bound the asynchronous reset instead of timing it to an edge. In functional mode it reaches only the partition's
# own synchronizer, and in shift mode test_mode bypasses that synchronizer to every register.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
# The reset is asynchronous, so it has no hold requirement at the registers.
set_false_path -hold -from $reset_ports
