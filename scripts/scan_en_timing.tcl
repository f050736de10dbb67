set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set corner $::env(VIEW_CORNER)
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set flow_spefs {slow 5_3_eco_slow.spef typ 5_3_eco.spef fast 5_3_eco_fast.spef}
if {![dict exists $stdcell_corners $corner]} {
    error "scan_en_timing: unknown corner $corner"
}
set sdc $project_dir/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc $::env(LDPCD_SDC)
}
set spef $build_dir/[dict get $flow_spefs $corner]
foreach file [list $sdc $spef $build_dir/6_final.odb] {
    if {![file exists $file]} {
        error "scan_en_timing: $file is missing"
    }
}

# BLOCK IN SHIFT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/6_final.odb
read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc
set_propagated_clock [all_clocks]

# SCAN_EN ENDPOINTS BY CLOCK
# Each endpoint is counted once, with its worst path through scan_en. A
# clock without a scan_en endpoint stops the script.
foreach clock {core_clk ring_clk} {
    set line "scan_en_timing: $corner $clock"
    foreach {side check} {max setup min hold} {
        set count 0
        set worst ""
        foreach path [find_timing_paths -through [get_ports scan_en] -to [get_clocks $clock] \
                          -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            incr count
            set slack [$path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$count == 0} {
            error "scan_en_timing: no $side path from scan_en to $clock"
        }
        append line [format "  %s %d endpoints, worst %.3f ns" $check $count [expr {$worst * 1e9}]]
    }
    puts $line
}
