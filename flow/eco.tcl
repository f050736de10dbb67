source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 5_2_route.odb
read_spef $build_dir/5_2_route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set diode sg13g2_antennanp
set rcx_rules $platform_dir/rcx_patterns.rules
set drc_report $report_dir/5_3_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

proc timing_summary {file} {
    set summary [open $file w]
    foreach scene {slow fast} {
        puts $summary [format "%-4s  setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    puts $summary [format "electrical  slew %d  capacitance %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    close $summary
    puts [read [open $file]]
}

proc slew_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

timing_summary $report_dir/5_3_eco_timing_before.rpt

set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# WEAK DRIVERS
# repair_design times the nets it creates without wires and leaves some routed
# nets whose driver is too weak for the wire it already has. Each driver over
# the limit on the extracted wires is swapped, first, for the next stronger
# size of its own function.
# The Liberty limit at the slow corner is 2.5 ns; 2.0 ns here covers the
# extra wire capacitance of the sign-off corner.
set_max_transition 2.0 [current_design]
set upsized 0
foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        set cell [get_property $inst ref_name]
        if {![regexp {^(sg13g2_\w+)_(\d+)$} $cell -> function size]} {
            continue
        }
        foreach stronger {2 4 8 16} {
            if {$stronger <= $size || [llength [get_lib_cells -quiet */${function}_$stronger]] == 0} {
                continue
            }
            replace_cell [get_full_name $inst] ${function}_$stronger
            incr upsized
            break
        }
    }
}
puts "eco: $upsized drivers upsized"

# REPAIR
# Sign-off times the slow corner with 12% more wire capacitance than this
# extraction, so setup and slew are repaired with that much margin.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose


detailed_placement
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr changed
        }
    }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas -report_file $report_dir/5_3_antennas.rpt] > 0 && $rounds < 3} {
    repair_antennas $diode -iterations 1 -ratio_margin 20
    check_placement
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
set antennas [check_antennas -report_file $report_dir/5_3_antennas.rpt]
set violations [drt::detailed_route_num_drvs]
global_connect
write_stage 5_3_eco.odb

set summary [open $report_dir/5_3_eco_drc_count.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas (after $rounds repair rounds)"
puts $summary "drivers upsized $upsized, nets routed again $changed"
close $summary

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
timing_summary $report_dir/5_3_eco_timing.rpt

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations router violations and $antennas antenna violations left"
}
