include = "signoff/psr_part.limits.toml"
design = "designs/psr_part.json"
patience = 4

[files]
synth = "build/psr_part/1_synth.v"
odb = "build/psr_part/6_final.odb"
gds = "build/psr_part/6_final.gds"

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

# Port budgets
# Cluster links get the top's 3.4 ns plus 0.6 ns of top wiring, and every other
# port shares the period with the top's spine registers.
[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["flow/psr_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/psr_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The map wrapper is among the RTL files that the bench compiles
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_router_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "the router reset is asserted asynchronously and released through the partition's own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Partition bench at the partition's own ports
[[extra_bench]]
top = "psr_part_tb"
files = ["tb/psr_part_tb.sv"]
plusargs = ["+test=markers", "+test=done", "+test=cfg", "+test=bist", "+test=traffic +seed=1", "+test=traffic +seed=2 +part=3"]

# Unused word bits
[[allow]]
what = "constant_output"
names = ["xbar_out_data[0]", "xbar_out_data[1]"]
reason = "bits 1:0 of every crossbar word format are sent as 0"

[[allow]]
what = "unread_input"
names = ["clu_in_data[9]", "clu_in_data[10]", "clu_in_data[11]", "clu_in_data[12]", "clu_in_data[13]", "clu_in_data[14]", "clu_in_data[15]", "clu_in_data[16]", "clu_in_data[17]", "clu_in_data[18]", "clu_in_data[19]", "clu_in_data[20]", "clu_in_data[21]", "clu_in_data[22]", "clu_in_data[23]", "clu_in_data[24]", "clu_in_data[25]", "clu_in_data[26]", "clu_in_data[27]", "clu_in_data[28]"]
reason = "bits 28:9 of a cluster input word are named by no word format and are ignored on receipt"

[[allow]]
what = "unread_input"
names = ["xbar_in_data[0]", "xbar_in_data[1]", "xbar_in_data[27]", "xbar_in_data[28]"]
reason = "bits 1:0 of a crossbar word are always 0, and bits 28:27 are destination mask bits that the receiving partition has no use for"
