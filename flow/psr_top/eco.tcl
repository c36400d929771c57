# Top ECO settings

set late_clock_gates {}

# Stop each detailed route of the ECO after ten passes. The short between a clock leg and the partition's
# obstruction beside its clock pin otherwise holds every pass to the end.
set route_iterations 10

# SRAM pins buffered at the pin: input slew in ns at the aged slow corner, against the SRAMs' own limit of 0.595 ns;
# output load in pF, against their limit of 0.064 pF. With 0.45 ns and 0.051 pF, 64 buffers crowded the SRAM edges
# and the router refused the congested guides after the antenna repair (DRT-0352).
set eco_macro_pin_slew 0.55
set eco_macro_pin_load 0.058

# Register clock pin slew at the aged slow corner above which the driving clock buffer is strengthened
set eco_clock_pin_slew 0.2

# Hold margin of the routed repair. A margin of 0.05 ns left -0.011 ns at sign-off's fast aged corner.
set eco_hold_margin 0.1
