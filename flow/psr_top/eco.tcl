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

# Rounds of repair, reroute and extraction at most. With the leaves delayed in the first rounds, a trial of this
# ECO on the partition of run part_final_10 (top_trial_1) still had five pins of one net over the slew limit after
# its third round, which a further round's repair takes up.
set eco_rounds 5

# Leaves of the router clock more than this before the later of the top's late end and each partition's, on the
# extracted wires, get delay buffers at their driver, at most eco_leaf_stages in a round, each counted as
# eco_leaf_step. A partition's late end is the arrival at its clock pin and the arrival that 98% of its registers
# reach after the pin, which the partition's final stage writes. A sg13g2_buf_4 in front of a leaf gave 0.13 to
# 0.17 ns at the aged slow corner in run part_trial_3.
set eco_leaf_window 0.2
set eco_leaf_step 0.13
set eco_leaf_stages 3
foreach block $blocks {
    source build/$block/clock_late_end.tcl
}
# The ECO delays an SRAM clock that leads its earliest read register by more than this and a delay buffer. The
# tree stage leads by 0.3 ns, since its estimate put the inbound map's clock 0.18 ns late once routed (run
# top_final_5); on the extracted wires the ECO can come closer.
set eco_sram_clock_lead 0.15

# End points within this of a setup miss on the ECO's wires get their hold delay cells shortened in the trim stage
# (flow/trim.tcl). The ECO read the worst chip-link input path 0.07 ns better than sign-off in run top_final_12.
set trim_setup_margin 0.1

# Pins over this slew in ns at the aged slow corner, on the extracted wires, get their driver's next larger size in
# the next round, once any pin is over the 1 ns limit (flow/eco.tcl)
set eco_data_pin_slew 0.95
