# Netlist and estimated parasitics of one level

set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# Read the typical views, which only serve to link the database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {$level eq "psr_top"} {
    read_liberty build/psr_part/psr_part_typ_1p20V_25C.lib
}
puts "flat: reading $::env(FLAT_ODB)"
read_db $::env(FLAT_ODB)

write_verilog $out/$level.v
puts "flat: wrote $out/$level.v"

# Estimate the wires from placement with the platform's layer values
if {$::env(FLAT_ESTIMATE)} {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/$level.spef
    puts "flat: wrote $out/$level.spef"
}
