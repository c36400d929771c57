# Flow session set-up

set level $::env(PSR_LEVEL)
set build [expr {[info exists ::env(PSR_BUILD)] ? $::env(PSR_BUILD) : "build/$level"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count 4

# Time the functional mode at the aged slow corner unless told otherwise, with the scan enable free
set psr_mode func
set psr_corner [expr {[info exists ::env(PSR_CORNER)] ? $::env(PSR_CORNER) : "slow_1p08V_125C_eol"}]
set psr_flow 1
set cell_corner [regsub {_eol$} $psr_corner {}]
set sram_corner [regsub {m40C$} $cell_corner {m55C}]

# Read the views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty build/grade/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
    read_liberty build/grade/lib/${macro}_$sram_corner.lib
}
foreach block $blocks {
    read_lef build/$block/$block.lef
    read_liberty build/$block/${block}_$psr_corner.lib
}

# Read a stage's database with its constraints and wire models
proc load_stage {odb} {
    global level
    puts "flow: reading $odb"
    read_db $odb
    read_sdc flow/$level.sdc
    source $::platform/setRC.tcl
}

# Write a stage's database
proc save_stage {name} {
    global build
    set path $build/$name.odb
    write_db $path
    puts "flow: wrote $path"
}
