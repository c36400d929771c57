# Top flow settings

# Views
set design psr_top
set netlist $build/1_synth.v
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {psr_part}

# Floorplan
set utilization 0.54
set min_spine_width 500.0
set channel 20.0
set max_channel 30.0
set link_strip 60.0
set map_gap 20.0
set macro_halo 10.0
set map_pin_halo 30.0
set block_halo 2.0

# Partitions: 0 and 1 north, 2 and 3 south, east copies mirrored about y and south copies about x
set block_orient {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}

# Maps by name order: the inbound map faces north into the chip-link strip, the outbound map south
set map_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_orient {map0 MX map1 R0}

# Pins by edge, with the router clock placed on its own
set clock_port clk_router
set pins_west {clu0_* clu2_*}
set pins_east {clu1_* clu3_*}
set pins_north {chiplink_*}
set pins_south {ahb_* ts_* bist_* scan_* test_mode clk_fabric rst_router_n rst_fabric_n}
set pin_layers {Metal3}
set port_pitch 1.5

# Routing
set min_layer Metal2
set max_layer TopMetal1
set supply_pin_layer TopMetal2

# Scan: three router chains and one fabric chain on ports 16 to 19
set scan_chains 3
set scan_domains {clk_router clk_fabric}
set scan_ports {16 17 18 19}

# Power grid
set supply_strap_width 2.2
set supply_strap_pitch 75.6
set top_strap_width 5.0
set top_strap_pitch 75.6
set channel_strap_offset 4.0
set channel_strap_spacing 2.0
set macro_strap_width 3.0
set macro_strap_spacing 12.0
set macro_strap_pitch 30.0
set macro_strap_offset 2.0

# Placement
set place_density 0.60
set tie_reach 30.0
set macro_pin_slew 0.55
# Pins of one net on one SRAM that lie further apart than this get a driver each at the halo edge
set pin_driver_span 40.0
# Registers that take an SRAM output straight go to the halo edge in front of its pin
set move_sram_receivers 1
# Setup margin of the placement repair
set place_setup_margin 0.0
# Slew margin of every design repair, placement to ECO, in percent of the 1 ns limit. At 20%, a sg13g2_buf_1 kept
# a reset net of the chip-link port at 0.77 ns on placement estimates, across the inbound map to the read registers
# at its halo edge. The route stage split the net beside the map, the ECO rerouted it, and it ended at 0.998 ns on
# the extracted wires of run release_1_3, 30% over the estimate. With 35% at placement alone, a sg13g2_buf_1 that
# the ECO's repair put in front of four antenna diodes and two buffers ended at 0.957 ns (run top_tree_1).
set repair_slew_margin 35

# Clock tree
set other_clock_ports {clk_fabric}
set trunk_layer TopMetal1
set trunk_cell sg13g2_buf_16
# Four taps and the four half-leg buffers make eight loads on the centre buffer, IHP's fanout limit. Six taps
# gave it ten loads once the legs were split into half-legs (run top_final_6).
set trunk_taps 4
# Run the trunk 10.56 um east of the clock port, so that each west half-leg's buffer fits between the partition
# and the trunk
set trunk_offset 10.56
set trunk_split 1
set trunk_min_segment 5.0
# Longest Metal5 stub of the drawn trunk nets that counts as pin access: into a partition's clock pin beneath its
# TopMetal1 obstruction, and from a west leg buffer's input to the branch
set trunk_access_max 15.0
# Gap between a drawn clock wire's edge and the ends of the TopMetal1 supply straps that it cuts
set strap_leg_clearance 5.0
set clock_layers Metal5-TopMetal1
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size 8
# The top's tree buffers keep the tree builder's sizes. Taken down to sg13g2_buf_8 below 80 fF as in the
# partition, the top's registers reached 98% of their arrivals 0.13 ns later on the routed wires (2.403 against
# 2.276 ns) while their median moved 0.05 ns, so the ECO delayed 483 leaves, and its reroute took one net round
# the maps with 3.6 ns of delay (run release_1_3_a).
set leaf_cluster_diameter 60
set root_buffer_distance 100
set sram_clock_cell sg13g2_buf_8
set sram_clock_reach 15.0
# SRAM clocks are delayed to this lead ahead of the earliest register that takes their read data, by at most
# this many buffers. A lead of 0.15 ns at the tree left the inbound map's clock 0.029 ns after its earliest read
# register once routed (run top_final_5).
set sram_clock_lead 0.3
set sram_clock_stages 12
# One buffer behind every trunk tap delays all the top's registers to meet the partitions'. The tree stage's own
# comparison of the two read the TopMetal1 legs 0.43 ns slower than the routed wires did (0.62 ns at the
# partitions' clock pins in run top_final_10), and its delay made the top's registers 0.24 ns later than the
# partitions' on the routed wires there. Without any delay, 98% of the top's registers were clocked by 2.309 ns on
# the routed wires of run top_final_11, 0.18 ns before the partitions' late end (0.64 ns at the pins and 1.85 ns
# after them, run part_final_11); one buffer gave 0.13 ns in the tree stage of run top_final_10. The ECO then
# aims the top's registers at the partitions' late end on the extracted wires (flow/psr_top/eco.tcl).
set tap_delay_stages 1
set balance_tolerance 0.05
set hold_margin 0.03
# The leaves are balanced against the partitions' registers, on Metal4's wire model for the clock nets, to within
# 0.15 ns of their late end, which leaves the routed ECO's 0.2 ns window for the estimate's error (flow/cts.tcl). A
# sg13g2_buf_4 delay buffer gave 0.13 to 0.17 ns at the aged slow corner in run part_trial_3.
set leaf_balance_to_blocks 1
set clock_wire_layer Metal4
set leaf_balance_rounds 6
set leaf_balance_window 0.15
set leaf_balance_step 0.13
set leaf_balance_stages 10

# Routing
# Metal2 at 0.5 and Metal4 at 0.1, from 0.65 and 0.15: the channels beside the maps carry the north partitions'
# configuration, sequencing and BIST pins and the crossings of the maps, and with too few upright tracks there the
# global router took nets round the whole partition by the die's edge (run top_final_6: net10225 from x 1205 to
# 7 um, 1.82 ns of slew at u_part0/cfg_write). A region adjustment in the channels alone, which can only take
# tracks away, made the global router count 44 times the Metal2 resource (run top_route_7) and was dropped.
set route_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.1 Metal5 0.15}
set route_iterations 64
set route_allow_congestion 1
set crossing_gap 20.0
# Gates on a partition output above which the output gets a buffer at its pin ahead of the antenna diodes
# (flow/route.tcl)
set block_output_gates 4
# Repair slews again after the route stage's hold repair
set repair_after_hold 1

# Routed ECO
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Fabric clock delayed to the router clock's registers, one buffer at a time (flow/psr_top/tree.tcl)
set fabric_balance_stages 24
set fabric_delay_cell sg13g2_buf_4
# Aim the fabric registers this far below the router registers. The tree stage balances once the trunk is drawn,
# and its estimate takes the drawn TopMetal1 nets as ideal wires, which reads the router registers 0.17 ns early:
# on Metal4's wire model the 5_cts database of run release_1_3 read 1.991 ns for the router registers and 2.135 ns
# for the fabric registers, and its routed wires 2.159 and 2.123 ns. The offset puts the fabric registers 0.05 ns
# before the router registers once routed.
set fabric_balance_offset -0.1

# Crossings of the maps: each net's crossing buffer goes to the channel on the side nearer its pins, and a clock
# tree buffer across a map from its driver hangs on the nearest tap (flow/cts.tcl, flow/route.tcl)
set crossing_both_sides 1
set crossing_branches_to_taps 1
