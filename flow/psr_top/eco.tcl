# Top ECO settings

set late_clock_gates {}

# Stop each detailed route of the ECO after ten passes. The short between a clock leg and the partition's
# obstruction beside its clock pin otherwise holds every pass to the end.
set route_iterations 10

# SRAM pins buffered at the pin, judged on placement estimates: input slew in ns at the aged slow corner,
# against the SRAMs' own limit of 0.595 ns, and output load in pF, against their limit of 0.064 pF. The estimates
# read low at the maps: at 0.55 ns and 0.058 pF no pin was buffered, and sign-off read 0.758 ns on the outbound
# map's A_DIN[17] and 84.4 fF on the inbound map's A_DOUT[7] (run top_final_3).
set eco_macro_pin_slew 0.35
set eco_macro_pin_load 0.040

# Register clock pin slew at the aged slow corner, on placement estimates, above which the clock driver is
# strengthened. At 0.2 ns no driver was, and sign-off read 196 ps at typical on u_chiplink.out_buffer_valid[0]
# (run top_final_3, limit 150 ps).
set eco_clock_pin_slew 0.12

# Hold margin of the routed repair. A margin of 0.05 ns left -0.011 ns at sign-off's fast aged corner.
set eco_hold_margin 0.1
