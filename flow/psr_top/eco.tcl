# Top ECO settings

set late_clock_gates {}

# Stop each detailed route of the ECO after 40 passes. Ten passes were set while a routed clock leg met the
# partition's obstruction beside its clock pin, which held every pass to the end; the legs are now drawn before
# routing. After ten passes the ECO's rounds ended with 170 to 389 router markers in run top_final_5.
set route_iterations 40

# SRAM pins buffered at the pin, judged on the extracted wires: input slew in ns at the aged slow corner, against
# the SRAMs' own limit of 0.595 ns, and output load in pF, against their limit of 0.064 pF. On placement estimates
# the thresholds had to be 0.35 ns and 0.040 pF, since the estimates read low at the maps (run top_final_3).
set eco_macro_pin_slew 0.55
set eco_macro_pin_load 0.058

# Register clock pin slew at the aged slow corner, on the extracted wires, above which the clock driver is
# strengthened or split. Sign-off holds clock pins to 150 ps at the typical corner, which the flow does not load.
set eco_clock_pin_slew 0.19

# Hold margin of the routed repair. A margin of 0.05 ns left -0.011 ns at sign-off's fast aged corner.
set eco_hold_margin 0.1

# Rounds of repair, reroute and extraction at most
set eco_rounds 3
