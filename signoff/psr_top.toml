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
