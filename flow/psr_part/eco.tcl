# Partition ECO settings

# Clock the trace unit's decay stage nine buffers late and the read-data registers of both banks two buffers late.
# The decay stage (read registers, factor select, 12-bit multiplier) has the least room in the partition, and an SRAM
# read leaves the read registers little room. With six buffers the stage was 0.200 ns short after the ECO, while paths
# from the decay stage's registers had 0.60 ns to spare (flow timing of the routed partition on its own extraction).
set late_clock_gates {
    u_trace.u_stage3_gate.u_cell 9
    {u_trace.g_read\[0\].u_read_gate.u_cell} 2
    {u_trace.g_read\[1\].u_read_gate.u_cell} 2
}

# SRAM pins buffered at the pin: input slew in ns at the aged slow corner, against the SRAMs' own limit of 0.595 ns;
# output load in pF, against their limit of 0.064 pF. With 0.45 ns and 0.051 pF, 64 buffers crowded the SRAM edges
# and the router refused the congested guides after the antenna repair (DRT-0352).
set eco_macro_pin_slew 0.55
set eco_macro_pin_load 0.058

# Hold margin of the routed repair. A margin of 0.05 ns left -0.04 ns at sign-off's fast aged corner on a scan path.
set eco_hold_margin 0.1

# Register clock pin slew at the aged slow corner above which the driving clock buffer is strengthened
set eco_clock_pin_slew 0.2
