# Worst setup and hold slack by path class, at one corner and in one mode.
# PATH_STAGE names the database in LDPCD_BUILD. A routed stage is timed on
# the SPEF named by PATH_SPEF, an earlier one on estimated parasitics.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set corner $::env(PATH_CORNER)
set stage $::env(PATH_STAGE)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)

# ONE CORNER
# Each corner is loaded in a session of its own, as sign-off times it.
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_files $corner] cell_lib sram_suffix capacitance_scale
read_liberty $platform_dir/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$sram_suffix.lib
}
read_db $build_dir/$stage

set sdc_file $project_dir/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc_file $::env(LDPCD_SDC)
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# PARASITICS
if {[info exists ::env(PATH_SPEF)]} {
    set file [open $::env(PATH_SPEF)]
    set text [read $file]
    close $file
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text] != 1} {
        error "path_classes: no capacitance unit of 1 PF in $::env(PATH_SPEF)"
    }
    set scaled [file join [file dirname $::env(PATH_SPEF)] path_classes_[pid].spef]
    set file [open $scaled w]
    puts -nonewline $file $text
    close $file
    read_spef $scaled
    file delete $scaled
    set parasitics "extracted ($::env(PATH_SPEF))"
} elseif {[string match "5_1*" $stage]} {
    estimate_parasitics -global_routing
    set parasitics "global routing"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
if {![string match "3_*" $stage] && ![string match "2_*" $stage]} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# CLASSES
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
proc flop_pins {clock kind} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered $kind] {
        if {![string match "RM_IHPSG13*" [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set core_flop_clocks [flop_pins core_clk -clock_pins]
set ring_flop_clocks [flop_pins ring_clk -clock_pins]
set core_flop_data [flop_pins core_clk -data_pins]
set ring_flop_data [flop_pins ring_clk -data_pins]

set classes [list \
    "SRAM output to register"   [list -from $macro_outputs] \
    "register to SRAM input"    [list -to $macro_inputs] \
    "core register to register" [list -from $core_flop_clocks -to $core_flop_data] \
    "ring register to register" [list -from $ring_flop_clocks -to $ring_flop_data] \
    "LLR inputs"                [list -from [get_ports {llr_valid llr_first llr_data[*]}]] \
    "llr_ready"                 [list -to [get_ports llr_ready]] \
    "dec_ready"                 [list -from [get_ports dec_ready]] \
    "decoded outputs"           [list -to [get_ports {dec_valid dec_last dec_data[*]}]] \
    "ring inputs"               [list -from [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]] \
    "ring outputs"              [list -to [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]] \
    "scan_in"                   [list -from [get_ports {scan_in[*]}]] \
    "scan_out"                  [list -to [get_ports {scan_out[*]}]] \
    "scan_en"                   [list -from [get_ports scan_en]] \
    "resets"                    [list -from [get_ports {core_rst_n ring_rst_n}]] \
    "core to ring crossing"     [list -from $core_flop_clocks -to $ring_flop_data] \
    "ring to core crossing"     [list -from $ring_flop_clocks -to $core_flop_data] \
]

proc worst {selection side} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $best
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set report_name path_classes_[file rootname $stage]_${mode}_$corner.rpt
set report [open $build_dir/reports/$report_name w]
puts $report "path classes: $stage, mode $mode, corner $corner, parasitics $parasitics"
foreach {name selection} $classes {
    foreach side {max min} {
        set found [worst $selection $side]
        if {$found eq ""} {
            puts $report [format "%-26s %-5s %9s" $name [expr {$side eq "max" ? "setup" : "hold"}] "no path"]
            continue
        }
        lassign $found slack from to
        puts $report [format "%-26s %-5s %+9.3f  %s -> %s" $name [expr {$side eq "max" ? "setup" : "hold"}] \
            $slack $from $to]
    }
}
close $report
puts [read [open $build_dir/reports/$report_name]]
