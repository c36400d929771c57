# Partition ECO settings

# No branch is clocked late. The decay stage closes with a balanced clock since its multiplier leaves the product
# in carry-save form and its age is formed beside the banks.
set late_clock_gates {}

# SRAM pins buffered at the pin, judged on the extracted wires: input slew in ns at the aged slow corner, against
# the SRAMs' own limit of 0.595 ns, and output load in pF, against their limit of 0.064 pF
set eco_macro_pin_slew 0.55
set eco_macro_pin_load 0.058

# Hold margin of the routed repair. A margin of 0.05 ns left -0.04 ns at sign-off's fast aged corner on a scan path.
set eco_hold_margin 0.1

# Register clock pin slew at the aged slow corner, on the extracted wires, above which the clock driver is
# strengthened or split. Sign-off holds clock pins to 150 ps at the typical corner, which the flow does not load.
set eco_clock_pin_slew 0.19

# Rounds of repair, reroute and extraction at most
set eco_rounds 4

# Leaves of the router clock more than this before the arrival that 98% of the registers reach, on the extracted
# wires, get delay buffers at their driver, at most eco_leaf_stages in a round, each counted as eco_leaf_step.
# A sg13g2_buf_4 in front of a leaf gave 0.13 to 0.17 ns at the aged slow corner in run part_trial_3.
set eco_leaf_window 0.2
set eco_leaf_step 0.13
set eco_leaf_stages 3

# A leaf whose registers launch a path with less setup slack than a delay buffer and this much more is delayed
# only as far as its slack allows (flow/eco.tcl). With the tree buffers taken down to sg13g2_buf_8, the ECO put a
# buffer of 0.21 ns in front of a leaf of the trace read gates that launches the decay stage, whose slack fell
# from 0.21 to 0.00 ns in run part_power_trial_2.
set eco_leaf_setup_slack 0.15

# Pins over this slew in ns at the aged slow corner, on the extracted wires, get their driver's next larger size in
# the next round, once any pin is over the 1 ns limit (flow/eco.tcl)
set eco_data_pin_slew 0.95
