# ECO on the routed database, in rounds. Round 1 reads 5_2_route.odb and its
# parasitics, later rounds read 5_3_eco.odb and theirs; each writes 5_3_eco.odb
# and 5_3_eco.spef. Drivers too weak for their routed wires are strengthened,
# setup and hold are repaired with the margins of the sign-off corners, and
# only the nets of new, moved or resized cells are routed again. The Makefile
# runs two rounds; the second changes nothing when the first left no miss.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_common.tcl]

set round 1
if {[info exists ::env(ECO_ROUND)]} {
    set round $::env(ECO_ROUND)
}
set ::clock_tree_built 1
if {$round == 1} {
    read_stage 5_2_route.odb
    read_corner_parasitics $build_dir/5_2_route.spef
} else {
    read_stage 5_3_eco.odb
    read_corner_parasitics $build_dir/5_3_eco.spef
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set drc_report $report_dir/5_3_eco_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# LIMITS WITH MARGIN
# Standard cells have a Liberty slew limit of 2.5 ns at the slow corner,
# checked here at 2.0 ns. The SRAM inputs have 0.595 ns at the slow corner and
# 0.476 ns at the typical one, which the flow does not load. The typical slew
# is about 0.6 times the slow one, so the slow corner binds. They are checked
# here at 0.45 ns.
set ::cell_slew_limit 2.0
set ::macro_slew_limit 0.45
set_max_transition $::cell_slew_limit [current_design]

# Nets with a pin over the limits above or over a driver's Liberty
# capacitance limit.
proc over_limit_nets {} {
    set nets {}
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {[llength $net] == 1} {
                lappend nets [get_full_name $net]
            }
        }
    }
    set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet *.u_macro] -filter "direction==input"]
    foreach pin $macro_inputs {
        if {[string match *CLK [get_full_name $pin]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1 && [get_property $pin slew_max] > $::macro_slew_limit} {
            lappend nets [get_full_name $net]
        }
    }
    return [lsort -unique $nets]
}

# Each net's driver is swapped for the next stronger size of its own function.
# Where there is none, a buffer is put at the driver's output to drive the wire.
proc strengthen_drivers {round} {
    set upsized 0
    set buffered 0
    foreach net_name [over_limit_nets] {
        set net [get_nets $net_name]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts "eco: $net_name is a clock net, left to the tree"
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} {
            puts "eco: $net_name has [llength $drivers] driver pins, left alone"
            continue
        }
        set inst [get_cells -of_objects $drivers]
        set cell [get_property $inst ref_name]
        if {![regexp {^(sg13g2_\w+)_(\d+)$} $cell -> function size]} {
            puts "eco: $net_name is driven by $cell, left alone"
            continue
        }
        set stronger_cell ""
        foreach stronger {2 4 8 16} {
            if {$stronger > $size && [llength [get_lib_cells -quiet */${function}_$stronger]] > 0
                && "${function}_$stronger" ni $::dont_use_cells} {
                set stronger_cell ${function}_$stronger
                break
            }
        }
        if {$stronger_cell ne ""} {
            puts "eco: $net_name driver [get_full_name $inst] $cell to $stronger_cell"
            replace_cell [get_full_name $inst] $stronger_cell
            incr upsized
        } else {
            puts "eco: $net_name driver [get_full_name $inst] $cell buffered"
            insert_buffer -net $net_name -buffer_cell sg13g2_buf_4 \
                -buffer_name eco${round}_slew_buffer -net_name eco${round}_slew_net
            incr buffered
        }
    }
    puts "eco: round $round, $upsized drivers upsized, $buffered buffers inserted"
    return [list $upsized $buffered]
}

timing_summary $report_dir/5_3_eco_timing_before_$round.rpt

# A round that finds no net over the limits and no negative slack changes nothing.
set nets_over [llength [over_limit_nets]]
set worst [tcl::mathfunc::min {*}[lmap {scene check} {slow max fast max slow min fast min} {
    sta::worst_slack_scene $scene $check}]]
set summary_file $report_dir/5_3_eco_drc_count.rpt
if {$round > 1 && $nets_over == 0 && $worst >= 0} {
    set summary [open $summary_file a]
    puts $summary "round $round: not needed, no net over the limits and no negative slack"
    close $summary
    timing_summary $report_dir/5_3_eco_timing.rpt
    exit
}

# DRIVERS AND REPAIR
# repair_design times the nets it creates without wires and leaves some routed
# nets whose driver is too weak for the wire it already has. New nets are timed
# without wires until the next round, hence the setup margin.
set placed [placement_snapshot]
global_route -start_incremental
set strengthened [strengthen_drivers $round]
repair_design -slew_margin 30 -cap_margin 30
repair_setup 0.15
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
set changed [unroute_changed $placed]
puts "eco: round $round, $changed nets to route again"
global_route -end_incremental
detailed_route {*}$route_args

# ANTENNAS
lassign [repair_routed_antennas $report_dir/5_3_antennas.rpt $route_args] antennas rounds
set violations [drt::detailed_route_num_drvs]
global_connect

# The database is written ahead of extraction, which drops the router's
# patches.
write_stage 5_3_eco.odb

# TIMING AFTER THE ROUND
extract_and_time $build_dir/5_3_eco.spef
set_max_transition $::cell_slew_limit [current_design]
set left [llength [over_limit_nets]]
set summary [open $summary_file [expr {$round == 1 ? "w" : "a"}]]
puts $summary "round $round: $nets_over nets over the limits before, $left after; drivers upsized [lindex $strengthened 0], buffers inserted [lindex $strengthened 1]; $changed nets routed again"
puts $summary "round $round: router violations $violations, antenna violations $antennas (after $rounds repair rounds)"
close $summary
timing_summary $report_dir/5_3_eco_timing.rpt

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations router violations and $antennas antenna violations left"
}
