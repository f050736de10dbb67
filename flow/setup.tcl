set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set sdc_file $project_dir/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc_file $::env(LDPCD_SDC)
}

# Runs must repeat exactly, so the thread count is fixed by the caller.
set_thread_count $::env(NUM_CORES)

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# Clock gates come from the RTL only.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc read_stage {name} {
    global build_dir platform_dir sram_dir srams sdc_file
    if {[file extension $name] eq ".v"} {
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        foreach sram $srams {
            read_lef $sram_dir/lef/$sram.lef
        }
        read_verilog $build_dir/$name
        link_design ldpcd
    } else {
        read_db $build_dir/$name
    }
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name
}

