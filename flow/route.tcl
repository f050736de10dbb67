source [file join [file dirname [info script]] setup.tcl]

# ROUTE_STEP is global (4_cts.odb to 5_1_grt.odb), detail (5_1_grt.odb to
# 5_2_route.odb) or repair (5_2_route.odb and its parasitics to 5_2_route.odb).
set step global
if {[info exists ::env(ROUTE_STEP)]} {
    set step $::env(ROUTE_STEP)
}
if {$step ni {global detail repair}} {
    error "route: unknown step $step"
}

source [file join [file dirname [info script]] route_common.tcl]

proc timing_reports {prefix} {
    global report_dir
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $report_dir/${prefix}_setup_slow.rpt
    report_checks -path_delay max -scenes fast -digits 3 > $report_dir/${prefix}_setup_fast.rpt
    report_checks -path_delay min -scenes slow -digits 3 > $report_dir/${prefix}_hold_slow.rpt
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 > $report_dir/${prefix}_hold_fast.rpt
    timing_summary $report_dir/${prefix}_timing.rpt
}

# The SDC takes its port reference from the clock arrivals when it is read,
# so it is read again once parasitics are annotated.
set ::clock_tree_built 1
if {$step eq "global"} {
    read_stage 4_cts.odb
} elseif {$step eq "detail"} {
    read_stage 5_1_grt.odb
} else {
    read_stage 5_2_route.odb
}
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks stay on Metal2 to Metal5, Metal1 serves pin access only.
# TopMetal1 holds the supply straps and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Every pin is reached through Metal2, so it is kept lighter than the upper
# layers. With 0.65, 0.5, 0.15 and 0.15 global route overflowed by about 900
# after 100 extra iterations, on a band of capacity-free cells along the
# macro rows; these give Metal2 and Metal3 about twice that capacity.
foreach {layer adjustment} {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
    # GLOBAL ROUTE
    # Congestion is judged here. An overflow stops the flow before the
    # detailed router, with the congestion markers in the report.
    pin_access
    set congestion_markers $report_dir/5_1_congestion_markers.rpt
    # tee takes the command as a list and substitutes nothing in it.
    set command [list global_route -congestion_iterations 100 -congestion_report_file $congestion_markers -verbose]
    set failed [catch {
        tee -file $build_dir/logs/5_1_grt_route.log $command
    } message]

    set table [open $build_dir/logs/5_1_grt_route.log]
    set lines [split [read $table] \n]
    close $table
    set excerpt {}
    set keep 0
    foreach line $lines {
        if {[string match "*Final congestion report*" $line]} {
            set keep 1
        }
        if {$keep} {
            lappend excerpt $line
            if {[string match "Total*" [string trim $line]]} {
                set keep 0
            }
        }
        if {[string match "*Total wirelength*" $line] || [string match "*GRT-0116*" $line]} {
            lappend excerpt $line
        }
    }
    set congestion [open $report_dir/5_1_congestion.rpt w]
    puts $congestion [join $excerpt \n]
    close $congestion

    if {$failed} {
        write_stage 5_1_grt_failed.odb
        error "route: global route overflows ($message), see $report_dir/5_1_congestion.rpt"
    }

    # REPAIR AT GLOBAL ROUTE
    # Routed wires show slopes and loads that placement missed. The slope and
    # load margins leave room for the extracted wires. Setup reads pessimistic
    # here and recovers once extracted, so it is repaired to no margin.
    estimate_parasitics -global_routing
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    timing_summary $report_dir/5_1_grt_timing_unrepaired.rpt
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0 -repair_tns 50 -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_markers
    estimate_parasitics -global_routing
    timing_reports 5_1_grt

    # ANTENNAS
    global_route -start_incremental
    repair_antennas $diode -iterations 5 -ratio_margin 20
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion_markers
    check_placement
    global_connect

    write_stage 5_1_grt.odb
    exit
}

set drc_report $report_dir/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

if {$step eq "detail"} {
    # DETAILED ROUTE
    if {![grt::have_routes]} {
        error "route: $build_dir/5_1_grt.odb has no global routes"
    }
    detailed_route {*}$route_args
} else {
    # REPAIR AFTER EXTRACTION
    # Routed wires differ from the estimates in both ways. Long nets can be
    # slower than global route showed, and short paths into the SRAMs faster.
    # Both are repaired on the extracted parasitics, and only the nets of new
    # or moved cells are routed again. New nets are timed without wires until
    # the next extraction, so the Makefile runs this step twice.
    read_corner_parasitics $build_dir/5_2_route.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set worst [tcl::mathfunc::min {*}[lmap {scene check} {slow max fast max slow min fast min} {
        sta::worst_slack_scene $scene $check}]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$worst >= 0 && $electrical == 0} {
        puts "route: no repair needed after extraction"
        timing_reports 5_2_route
        exit
    }

    set placed [placement_snapshot]
    global_route -start_incremental
    # New nets are timed without wires until the next extraction, hence the
    # setup margin.
    repair_design -slew_margin 20 -cap_margin 20
    repair_setup 0.1
    repair_timing -hold -hold_margin 0.05 -verbose
    detailed_placement
    set changed [unroute_changed $placed]
    puts "route: $changed nets to route again"
    global_route -end_incremental
    detailed_route {*}$route_args
}

# ANTENNAS
lassign [repair_routed_antennas $report_dir/5_2_antennas.rpt $route_args] antennas rounds
set violations [drt::detailed_route_num_drvs]
global_connect

# The database is written ahead of extraction, which drops the router's
# patches.
write_stage 5_2_route.odb

set summary [open $report_dir/5_2_route_drc_count.rpt w]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas (after $rounds repair rounds)"
close $summary
puts "route: $violations router violations, $antennas antenna violations"

# TIMING AFTER ROUTING
extract_and_time $build_dir/5_2_route.spef
if {$step eq "detail"} {
    timing_summary $report_dir/5_2_route_timing_unrepaired.rpt
} else {
    timing_reports 5_2_route
}

if {$violations > 0 || $antennas > 0} {
    error "route: $violations router violations and $antennas antenna violations left"
}
