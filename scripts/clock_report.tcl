source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]

set stage 4_cts
if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    set stage $::env(CLOCK_REPORT_STAGE)
}

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set spread_limit 0.15
foreach {name variable} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit CLOCK_SPREAD_LIMIT spread_limit} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

set ::clock_tree_built 1
read_stage $stage.odb
set_propagated_clock [all_clocks]

# Routed stages are extracted, earlier ones estimated from global routes or
# placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/${stage}_clock.spef
    read_corner_parasitics $build_dir/${stage}_clock.spef
    file delete {*}[glob $build_dir/${stage}_clock*.spef]
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# SINKS
# Late arrivals are taken over all scenes, which gives the slow corner, and
# early ones give the fast corner.
proc arrival {pin edge} {
    if {$edge eq "late"} {
        return [get_property $pin arrival_max_rise]
    }
    return [get_property $pin arrival_min_rise]
}

proc spread {pins edge} {
    set values [lmap pin $pins {arrival $pin $edge}]
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end]]
}

set macros [lsort [lmap inst [get_cells -quiet *u_macro] {get_full_name $inst}]]
set macro_pins [dict create]
foreach macro $macros {
    dict set macro_pins $macro [get_pins -quiet [list $macro/A_CLK $macro/B_CLK]]
}

set core_pins [get_pins -quiet [all_registers -clock core_clk -edge_triggered -clock_pins]]
foreach macro $macros {
    lappend core_pins {*}[dict get $macro_pins $macro]
}
set core_pins [lsort -unique $core_pins]
set ring_pins [get_pins -quiet [all_registers -clock ring_clk -edge_triggered -clock_pins]]

# FIGURES
set lines {}
set failures {}
lappend lines "clock report for $stage, limits: insertion $insertion_limit ns, skew $skew_limit ns, macro spread $spread_limit ns"
lappend lines ""

lassign [spread $core_pins late] first last
set insertion $last
set skew [expr {$last - $first}]
lappend lines [format "core_clk  sinks %5d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns  (slow, late)" \
    [llength $core_pins] $insertion $first $skew]
lassign [spread $core_pins early] fast_first fast_last
lappend lines [format "core_clk  sinks %5d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns  (fast, early)" \
    [llength $core_pins] $fast_last $fast_first [expr {$fast_last - $fast_first}]]
set ordered [lsort -real -index 1 [lmap pin $core_pins {list [get_full_name $pin] [arrival $pin late]}]]
lappend lines "core_clk  earliest sink [lindex $ordered 0 0], latest sink [lindex $ordered end 0]"
if {$insertion > $insertion_limit} {
    lappend failures [format "core_clk insertion %.3f ns over %.3f ns" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "core_clk skew %.3f ns over %.3f ns" $skew $skew_limit]
}

if {[llength $ring_pins] > 0} {
    lassign [spread $ring_pins late] first last
    lappend lines [format "ring_clk  sinks %5d  insertion %.3f ns  earliest %.3f ns  skew %.3f ns  (slow, late, no limit)" \
        [llength $ring_pins] $last $first [expr {$last - $first}]]
}
lappend lines ""

lappend lines [format "%-22s %5s %9s %9s %9s %9s %8s %8s" macro regs pin_slow reg_min reg_max spread pin_fast spread]
foreach macro $macros {
    regexp {^(.*)[./]u_macro$} $macro -> wrapper
    set registers [get_pins -quiet [list $wrapper.*/CLK $wrapper/*/CLK]]
    set pins [dict get $macro_pins $macro]
    if {[llength $registers] == 0 || [llength $pins] == 0} {
        lappend failures "$macro: no clock pins or wrapper registers found"
        continue
    }
    lassign [spread $pins late] pin_first pin_last
    lassign [spread $registers late] register_first register_last
    set slow_spread [expr {max($pin_last, $register_last) - min($pin_first, $register_first)}]
    lassign [spread [concat $pins $registers] early] fast_first fast_last
    set fast_spread [expr {$fast_last - $fast_first}]
    lappend lines [format "%-22s %5d %9.3f %9.3f %9.3f %9.3f %8.3f %8.3f" $macro [llength $registers] \
        $pin_last $register_first $register_last $slow_spread [arrival [lindex $pins 0] early] $fast_spread]
    foreach value [list $slow_spread $fast_spread] corner {slow fast} {
        if {$value > $spread_limit} {
            lappend failures [format "%s spread %.3f ns at %s over %.3f ns" $macro $value $corner $spread_limit]
        }
    }
}

# OWN INPUT REGISTERS
# A register shared by two wrappers sits on one leaf only, so every register
# that drives a macro input, through buffers, must belong to its own wrapper.
proc input_register {pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            return ""
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set pin [get_pins -of_objects $cell -filter "direction==input"]
            continue
        }
        if {[llength [get_pins -quiet -of_objects $cell -filter "name==CLK"]] == 1} {
            return [get_full_name $cell]
        }
        return ""
    }
}
set shared 0
set traced 0
foreach macro $macros {
    regexp {^(.*)[./]u_macro$} $macro -> wrapper
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction==input"] {
        if {[string match *CLK [get_full_name $pin]]} {
            continue
        }
        set register [input_register $pin]
        if {$register eq ""} {
            continue
        }
        incr traced
        if {![string match $wrapper.* $register]} {
            incr shared
            if {$shared <= 10} {
                lappend failures "[get_full_name $pin] is driven by $register, outside its wrapper"
            }
        }
    }
}
lappend lines "macro inputs driven by registers: $traced, by a register outside the wrapper: $shared"
if {$traced == 0} {
    lappend failures "no macro input traced to a register"
}

if {[llength $macros] != 8} {
    lappend failures "found [llength $macros] SRAM macros, expected 8"
}

lappend lines ""
if {[llength $failures] == 0} {
    lappend lines "clock report: pass"
} else {
    foreach failure $failures {
        lappend lines "clock report: FAIL $failure"
    }
}

set report [open $report_dir/${stage}_clock.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $failures] > 0} {
    exit 1
}
