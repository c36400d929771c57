# Partition flow settings

# Views
set design psr_part
set netlist $build/1_synth.v
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set blocks {}

# Floorplan
set utilization 0.54
set utilization_tolerance 0.03
set aspect_ratio 1.13
set core_margin 4.8
set macro_halo 10.0
set table_gap 20.0
set min_inner_strip 60.0
set trace_share 0.55

# Pins by edge (the unmirrored copy)
set pins_west {clu_in_* clu_out_* clu_tw_*}
set pins_east {xbar_in_* xbar_out_* cfg_* seq_* bist_* scan_* test_mode clk_router rst_router_n part_id*}
set pins_north {}
set pins_south {}
set pin_layers {Metal3}
set clock_pin_layer Metal5
set clock_pin_rise 160.0

# Macros by master, each role in name order: tables face south, bank 0 faces down and bank 1 up
set table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_orient {table0 R0 table1 R0 bank0 R0 bank1 MX}

# Routing
set min_layer Metal2
set max_layer Metal5
set supply_pin_layer TopMetal1

# Scan
set scan_chains 4
set scan_domains {clk_router}
set scan_ports {0 1 2 3}

# Placement
set place_density 0.60
set tie_reach 30.0
set macro_pin_slew 0.55
# Pins of one net on one SRAM that lie further apart than this get a driver each at the halo edge
set pin_driver_span 40.0
# Registers that take an SRAM output straight stay where placement put them
set move_sram_receivers 0
# Setup margin of the placement repair. The trace unit's decay stage lost 1.06 ns from placement to routing in
# run part_final_5, mostly to the clock tree's skew and the extracted wires, so placement must leave it that much.
# A margin of 1.1 ns left the stage 1.057 ns after legalization, and 1.3 ns left it 1.34 ns.
set place_setup_margin 1.3

# Power grid
set supply_strap_width 2.2
set supply_strap_pitch 75.6
set supply_strap_offset 13.6
# Metal5 straps across the core, 1.6 um wide, VDD and VSS each at 75.6 um pitch (20 rows), VSS 11.34 um (three
# rows) above VDD. Each is centred between two rails, 1.09 um from each, and straps that an SRAM's macro grid
# would cut shorter than one TopMetal1 pitch are left out. The clock trunk (y = 742.56 um) runs 30 um above a VSS
# strap and 34 um below a VDD strap.
set core_strap_width 1.6
set core_strap_pitch 75.6
set core_strap_first [list [expr {3.5 * 3.78}] [expr {6.5 * 3.78}]]
set macro_strap_width 3.0
set macro_strap_spacing 12.0
set macro_strap_pitch 30.0
set macro_strap_offset 2.0

# Clock tree
set clock_port clk_router
set other_clock_ports {}
set trunk_layer Metal5
set trunk_cell sg13g2_buf_16
set trunk_taps 6
# One buffer between the clock pin and the trunk's root delays the whole tree, so that the partition's registers
# meet the top's. On the routed wires of runs part_trial_4 and top_final_10, 98% of the partition's registers were
# clocked 0.26 ns before 98% of the top's, and about 0.13 ns of that came from the top tree stage's delay toward
# the partitions, which it no longer adds.
set root_delay_stages 1
set trunk_offset 0.0
set trunk_split 0
set trunk_min_segment 5.0
set clock_layers Metal4-Metal5
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster_size 8
# Tree buffers of the largest size that drive less than this load in pF, at the aged slow corner on placement
# estimates, are taken down to this cell after the tree is built (flow/cts.tcl)
set clock_downsize_cell sg13g2_buf_8
set clock_downsize_load 0.08
set leaf_cluster_diameter 60
set root_buffer_distance 100
set sram_clock_cell sg13g2_buf_8
set sram_clock_reach 15.0
# SRAM clocks are delayed to this lead ahead of the earliest register that takes their read data, by at most
# this many buffers
set sram_clock_lead 0.15
set sram_clock_stages 12
set hold_margin 0.03
# The rows below the upper trace bank get a tap of their own on the trunk line above the open column beside it,
# and a tree buffer across an SRAM from its driver hangs on the nearest tap that does not cross it
# (flow/cts.tcl)
set sram_region_taps 1
set crossing_branches_to_taps 1
set leaf_balance_rounds 6
set leaf_balance_window 0.3

# Routing
set route_adjustments {Metal2 0.5 Metal3 0.5 Metal4 0.1 Metal5 0.1}
set route_iterations 64
set route_allow_congestion 0
set crossing_gap 20.0

# Routed ECO
set eco_setup_margin 0.1
set eco_hold_margin 0.05
