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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
