include = "signoff/psr_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/psr_top/1_synth.v"
odb = "build/psr_top/6_final.odb"
gds = "build/psr_top/6_final.gds"

# Aged corners
# The kit has no aged Liberty; the SDC adds the 4% late aging derate by corner name.
[[corner]]
name = "slow_1p08V_125C_eol"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "fast_1p32V_m40C_eol"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Fresh corners
# The kit's own cell views, which the flow and the flat timing read too, in place of the flow platform's older
# revision
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# Shift-mode budgets
# The locked budgets are for functional mode. In shift mode every port gets
# 10 ns of the 40 ns scan period, as in the partition.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Power recovery: the workload run's power at most 10% under release 1.2's 40.98 mW (run top_final_12), the
# partitions counted at their own runs' figures
[[goal]]
figure = "power_mw"
max = 36.88

[[mode]]
name = "func"
sdc = ["flow/psr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psr_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened partition
[[macro]]
name = "psr_part"
lef = "build/psr_part/psr_part.lef"
gds = "build/psr_part/6_final.gds"
lib = { slow_1p08V_125C = "build/psr_part/psr_part_slow_1p08V_125C.lib", slow_1p08V_125C_eol = "build/psr_part/psr_part_slow_1p08V_125C_eol.lib", typ_1p20V_25C = "build/psr_part/psr_part_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/psr_part/psr_part_fast_1p32V_m40C.lib", fast_1p32V_m40C_eol = "build/psr_part/psr_part_fast_1p32V_m40C_eol.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_router_n"]
to = ["u_router_reset_sync.stage1", "u_router_reset_sync.stage2"]
modes = ["func"]
reason = "the router reset is asserted asynchronously and released through the top's own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.stage1", "u_fabric_reset_sync.stage2"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through the top's own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.ack_q", "u_cdc_bridge.busy_q", "u_cdc_bridge.req_q", "u_seq.router_ready"]
reason = "the bridge's request, acknowledge and busy levels and router_ready are control levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_write", "u_ahb_slave.bridge_wdata", "u_ahb_slave.bridge_addr"]
to = ["u_cfg_master.link_cfg_write", "u_cfg_master.link_cfg_wdata", "u_cfg_master.addr_q"]
reason = "the bridge's request fields are held while its request level is raised, and the router half takes them after that level's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.response_err_q", "u_cdc_bridge.fabric_rdata"]
to = ["u_ahb_slave.response_err", "u_ahb_slave.ahb_hrdata"]
reason = "the bridge's response fields are held while its acknowledge level is raised, and the fabric half takes them after that level's synchronizer"

# Unused word and address bits
[[allow]]
what = "constant_output"
names = ["chiplink_out_data[30]"]
reason = "bit 30 of every outbound chip-link word is 0: an event carries type 0 and the end-of-forward marker type 2"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "address bits 31:20 are not decoded by the slave, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, which both get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["chiplink_in_data[8]", "chiplink_in_data[9]", "chiplink_in_data[10]", "chiplink_in_data[11]", "chiplink_in_data[12]", "chiplink_in_data[13]", "chiplink_in_data[14]", "chiplink_in_data[15]", "chiplink_in_data[16]", "chiplink_in_data[17]", "chiplink_in_data[18]", "chiplink_in_data[19]", "chiplink_in_data[20]", "chiplink_in_data[21]", "chiplink_in_data[22]", "chiplink_in_data[23]", "chiplink_in_data[24]", "chiplink_in_data[25]", "chiplink_in_data[26]", "chiplink_in_data[27]", "chiplink_in_data[28]", "chiplink_in_data[29]"]
reason = "an inbound chip-link word uses only its type (31:30) and its map index (7:0)"
