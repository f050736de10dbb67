# Functional ECO on a routed database, second session: timing repair of
# eco_5_route.odb on its extracted parasitics, written as 5_3_eco.odb with
# 5_3_eco.spef for the flow's final stage.
source [file join [file dirname [info script]] eco_common.tcl]

# A start cell that the repair resized gets its own size back, since a
# larger one could not be legalized where it stands.
proc keep_start_sizes {placed} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            continue
        }
        set master [lindex [dict get $placed $name] 1]
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr restored
        }
    }
    puts "repair: $restored start cells given their own size back"
}

# Signal nets with more loads than the limit. The timer's own fanout count
# crashes in this OpenSTA build (CheckFanouts::check).
proc nets_over_fanout {limit} {
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set loads 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > $limit} {
            incr over
        }
    }
    return $over
}

if {[catch {
    read_stage eco_5_route.odb
    set block [ord::get_db_block]
    read_new
    read_corner_parasitics $build_dir/eco_5_route.spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_max_transition 2.0 [current_design]
    # Sign-off holds every net to a fanout of 8. The edit leaves nets over it
    # where a buffer tree has no room for the new loads (eco_edit.log), and
    # these are buffered here.
    set_max_fanout 8 [current_design]
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $report_dir/eco_setup_slow_before_repair.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 \
        > $report_dir/eco_hold_fast_before_repair.rpt

    # PATHS THROUGH THE NEW LOGIC
    set new_pins [get_pins -quiet -of_objects [get_cells [lmap name [dict keys $new_names] {netlist_name $name}]]]
    foreach {scene check} {slow max fast max slow min fast min} {
        report_checks -through $new_pins -path_delay $check -scenes $scene -group_path_count 3 -digits 3 \
            > $report_dir/eco_new_logic_${check}_$scene.rpt
    }

    # REPAIR
    # Only new buffers are placed. The start cells are held, so setup is
    # repaired by buffering alone.
    set worst_setup [tcl::mathfunc::min [sta::worst_slack_scene slow max] [sta::worst_slack_scene fast max]]
    set worst_hold [tcl::mathfunc::min [sta::worst_slack_scene slow min] [sta::worst_slack_scene fast min]]
    set repaired 0
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                          + [nets_over_fanout 8]}]
    if {$worst_setup < 0.1e-9 || $worst_hold < 0.05e-9 || $electrical > 0} {
        set placed [placement_snapshot]
        global_route -start_incremental
        set fill [take_out_fill]
        set held [hold_start_cells]

        if {$electrical > 0} {
            puts "repair: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and [nets_over_fanout 8] fanout misses before repair_design"
            repair_design -slew_margin 30 -cap_margin 30
            keep_start_sizes $placed

            # repair_design builds its fanout trees of sg13g2_buf_1, which on
            # the reset trees left the new flops' recovery in shift 0.070 ns
            # short (core_rst_n to u_loader.saturated[9]). Its buffers take
            # sg13g2_buf_4.
            set strengthened 0
            foreach inst [$block getInsts] {
                if {![dict exists $placed [$inst getName]]
                    && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
                    incr strengthened
                }
            }
            puts "repair: $strengthened buffers of repair_design made sg13g2_buf_4"
        }
        # The resizer stops on a net whose global route misses a pin
        # (RSZ-0074), as on the scan_en trees that the edit loaded with new
        # scan flops. Buffering ends there, the hold repair still runs, and
        # sign-off judges what is left.
        if {$worst_setup < 0.1e-9} {
            if {[catch {repair_timing -setup -setup_margin 0.1 -sequence buffer -skip_pin_swap \
                    -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
                if {![string match "*RSZ-0074*" $message]} {
                    error $message
                }
                puts "repair: $message"
                puts "repair: setup buffering stopped, worst slow setup [format %.3f \
                    [expr {[sta::worst_slack_scene slow max] * 1e9}]] ns"
            }
        }
        repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
        keep_start_sizes $placed
        detailed_placement
        release_start_cells $held
        set changed [unroute_changed $placed]
        global_route -end_incremental
        detailed_route {*}$route_args
        lassign [repair_routed_antennas $report_dir/eco_antennas.rpt $route_args] antennas rounds

        # A net that the flow's rounds leave over the ratio gets diodes with a
        # wider margin.
        while {$antennas > 0 && $rounds < 6} {
            global_route -start_incremental
            repair_antennas $diode -iterations 3 -ratio_margin 50
            global_route -end_incremental
            check_placement
            global_connect
            detailed_route {*}$route_args
            set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
            incr rounds
        }

        # Repair buffers and diodes are new cells too. Fill goes back last.
        set added {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![dict exists $placed [$inst getName]]} {
                lappend added [$inst getName]
            }
        }
        record_new $added
        put_back_fill $fill
        check_placement
        global_connect
        set repaired [llength $added]
        set violations [drt::detailed_route_num_drvs]
        puts "eco: repair, [llength $added] cells added, $changed nets routed again"
    } else {
        set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
        set rounds 0
        set violations 0
        puts "eco: repair, not needed"
    }
    write_stage 5_3_eco.odb
    extract_and_time $build_dir/5_3_eco.spef
    set_max_transition 2.0 [current_design]
    timing_summary $report_dir/5_3_eco_timing.rpt

    set summary [open $report_dir/5_3_eco_drc_count.rpt w]
    puts $summary "eco repair: $repaired cells added; router violations $violations, antenna violations $antennas (after $rounds repair rounds)"
    close $summary
    if {$violations > 0 || $antennas > 0} {
        error "eco: $violations router violations and $antennas antenna violations left"
    }
} message]} {
    puts "repair: $message\n$::errorInfo"
    exit 1
}
