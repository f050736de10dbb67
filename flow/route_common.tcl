# Procedures shared by the routing stage (flow/route.tcl) and the ECO stage
# (flow/eco.tcl). Sourced after flow/setup.tcl.

set diode sg13g2_antennanp
set rcx_rules $platform_dir/rcx_patterns.rules

# Worst setup, total negative setup and worst hold slack at both corners, and
# the counts of slew and capacitance misses, written to file and printed.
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

# Each instance's location and master, so that the nets of new, moved and
# resized cells can be found after a repair.
proc placement_snapshot {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $placed
}

# Removes the wires of every net on a cell that is new, moved or resized since
# the snapshot, so that the incremental router routes them again. Returns the
# number of wires removed.
proc unroute_changed {placed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] &&
            [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
    return $changed
}

# New diodes reroute their nets, which can break other antennas, so repair and
# routing alternate for up to three rounds. Returns the antenna violations left
# and the rounds taken.
proc repair_routed_antennas {report route_args} {
    global diode
    set rounds 0
    while {[check_antennas -report_file $report] > 0 && $rounds < 3} {
        # The diodes join routed nets, which get new guides here. The setup
        # repair below can still stop on a net whose guide misses a pin.
        global_route -start_incremental
        repair_antennas $diode -iterations 1 -ratio_margin 20
        global_route -end_incremental
        check_placement
        global_connect
        detailed_route {*}$route_args
        incr rounds
    }
    return [list [check_antennas -report_file $report] $rounds]
}

# CORNER PARASITICS
# The sign-off corners take the same extraction with the wire capacitance 12%
# higher at the slow corner and 12% lower at the fast one, by the SPEF's
# capacitance unit. The flow reads its extraction the same way, because the
# nominal values left setup 0.39 ns better than sign-off on long nets.
set corner_capacitance {slow 1.12 fast 0.88}

proc read_corner_parasitics {spef} {
    global corner_capacitance
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner scale} $corner_capacitance {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled_text] != 1} {
            error "read_corner_parasitics: no capacitance unit of 1 PF in $spef"
        }
        set scaled [file rootname $spef]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file $scaled_text
        close $file
        read_spef -corner $corner $scaled
    }
}

# Extracted values reach the timer only through a SPEF that is read back. The
# SDC takes its port reference from the clock arrivals when it is read, so it
# is read again once parasitics are annotated.
proc extract_and_time {spef} {
    global rcx_rules sdc_file
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_corner_parasitics $spef
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# Setup repair with rebuffering. If the resizer still meets a net whose global
# route misses a pin (RSZ-0074), the repair is repeated without rebuffering,
# so that sizing and the other moves still run, and the log says so.
proc repair_setup {margin} {
    if {[catch {repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose} message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "repair_setup: $message"
        puts "repair_setup: repeating the setup repair without rebuffering"
        repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -verbose
    }
}
