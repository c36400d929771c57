# Top settings with a channel limit below the 20.16 um channels between the partition rows

# Views
set design psr_top
set netlist $build/1_synth.v
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {psr_part}

# Floorplan
set utilization 0.54
set min_spine_width 500.0
set channel 20.0
set max_channel 10.0
set macro_halo 10.0
set block_halo 2.0

# Partitions and maps
set block_orient {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
set map_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_orient {map0 MX map1 R0}

# Pins by edge
set pins_west {clu0_* clu2_*}
set pins_east {clu1_* clu3_*}
set pins_north {chiplink_*}
set pins_south {ahb_* ts_* bist_* scan_* test_mode clk_fabric rst_router_n rst_fabric_n}
set pin_layers {Metal3}

# Routing
set min_layer Metal2
set max_layer TopMetal1
set supply_pin_layer TopMetal2

# Scan
set scan_chains 3
set scan_domains {clk_router clk_fabric}
set scan_ports {16 17 18 19}
