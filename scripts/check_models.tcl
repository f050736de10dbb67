set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set work_dir $build_dir/check_models_work
set report_dir $build_dir/reports
file mkdir $work_dir $report_dir

set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
if {$mode eq "func"} {
    set library ldpcd_$corner
} elseif {$mode eq "shift"} {
    set library ldpcd_shift_$corner
} else {
    error "check_models: unknown mode $mode"
}
set liberty $view_dir/$library.lib
if {[info exists ::env(CHECK_LIBERTY)]} {
    set liberty [file normalize $::env(CHECK_LIBERTY)]
}
set tolerance 0.05
# Liberty values carry five decimals, so differences under 1 ps are rounding.
set floor_ns 0.001
set loads {0.010 0.050}

set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
# The routed extraction of the flow's last stage, not the SPEF of the views,
# so that a wrong view SPEF cannot hide a wrong model.
set flow_spefs {slow 5_3_eco_slow.spef typ 5_3_eco.spef fast 5_3_eco_fast.spef}
if {![dict exists $stdcell_corners $corner]} {
    error "check_models: unknown corner $corner"
}
set spef $build_dir/[dict get $flow_spefs $corner]
set sdc $project_dir/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc $::env(LDPCD_SDC)
}
foreach file [list $liberty $spef $sdc $build_dir/6_final.odb] {
    if {![file exists $file]} {
        error "check_models: $file is missing"
    }
}

# BLOCK AT THIS CORNER
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(NUM_CORES)
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/6_final.odb
read_spef $spef

# The models hold the block as seen from bare pins, so the mode's constraints
# are read without their drivers and loads.
set sdc_in [open $sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set bare_sdc $work_dir/ldpcd_${mode}_${corner}_bare.sdc
set sdc_out [open $bare_sdc w]
set dropped 0
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        incr dropped
        continue
    }
    puts $sdc_out $line
}
close $sdc_out
if {$dropped == 0} {
    error "check_models: no set_driving_cell or set_load in $sdc"
}
# The SDC is read before the clock tree counts as built, so its port delays
# carry no reference pin. OpenSTA can't replace a delay with a reference pin,
# and every compared port is set to zero delay below. The reference would
# only have moved the port's arrival.
set ::env(SIGNOFF_MODE) $mode
read_sdc $bare_sdc
set_propagated_clock [all_clocks]

# CHIP DERATES
# The chip applies the specification's derates to the block's delay arcs as
# to its own cells, and none to check arcs. The block's SDC carries the same
# derates, so they are taken from there.
foreach bound {early late} {
    if {![regexp -line "^set_timing_derate -$bound (\[0-9.\]+) -cell_delay" $sdc_text -> derate($bound)]} {
        error "check_models: no -$bound -cell_delay derate in $sdc"
    }
}

# MODEL ARCS
set model_file [open $liberty]
set model_lines [split [read $model_file] "\n"]
close $model_file
set model_library ""
set cell ""
set constraints {}
set outputs {}
set insertions {}
set pin ""
set type ""
set transition ""
foreach line $model_lines {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> model_library]} {
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clock ""
        set type ""
        set transition ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(\w+\)} $line -> transition]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set transition ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    } elseif {$transition ne "" && [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
        if {[regexp {^(setup|hold)_rising$} $type -> check]} {
            lappend constraints [list $pin $clock $check $transition $values]
        } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> bound]} {
            lappend insertions [list $pin $bound $transition $values]
        } elseif {$type eq "rising_edge"} {
            lappend outputs [list $pin $clock $transition [split [string map {" " ""} $index] ","] \
                                 [split [string map {" " ""} $values] ","]]
        } else {
            error "check_models: unexpected arc $type at $pin in $liberty"
        }
        set transition ""
    }
}
if {$model_library ne $library || $cell ne "ldpcd"} {
    error "check_models: $liberty holds library '$model_library' cell '$cell', not $library ldpcd"
}
if {[llength $constraints] == 0 || [llength $outputs] == 0 || [llength $insertions] == 0} {
    error "check_models: no setup, hold, clock-to-output or clock tree arcs read from $liberty"
}

# PORTS WITHOUT ARCS
# Every clock that times a port in the block needs an arc of that kind in the
# model: setup and hold at each capturing clock for an input, clock-to-output
# from each launching clock for an output. A port without arcs and without
# timed paths passes only if case analysis holds it constant in this mode.
set arcs {}
foreach arc $constraints {
    lassign $arc name clock check
    dict set arcs $name $clock $check 1
}
foreach arc $outputs {
    lassign $arc name clock
    dict set arcs $name $clock output 1
}
foreach arc $insertions {
    lassign $arc name bound
    dict set arcs $name $name ${bound}_tree 1
}
set failures {}
set constants {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set timed {}
    if {$direction in {power ground}} {
        continue
    } elseif {[llength [get_clocks -quiet $name]] > 0} {
        foreach bound {min max} {
            dict set timed $name ${bound}_tree 1
        }
    } elseif {$direction eq "input"} {
        foreach {check min_max} {setup max hold min} {
            foreach end [find_timing_paths -from $port -path_delay $min_max -group_path_count 1] {
                if {[$end target_clk] eq "NULL"} {
                    lappend failures "$name has a $check path to [get_full_name [$end pin]] without a clock"
                    continue
                }
                dict set timed [get_name [$end target_clk]] $check 1
            }
        }
    } elseif {$direction eq "output"} {
        foreach clock [all_clocks] {
            if {[llength [find_timing_paths -from $clock -to $port -path_delay min_max]] > 0} {
                dict set timed [get_name $clock] output 1
            }
        }
    } else {
        lappend failures "$name is a port of direction $direction"
        continue
    }
    dict for {clock kinds} $timed {
        foreach kind [dict keys $kinds] {
            if {![dict exists $arcs $name $clock $kind]} {
                lappend failures "$name has timed $kind paths at $clock but no arc"
            }
        }
    }
    if {![dict exists $arcs $name] && [dict size $timed] == 0} {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend constants "$name has no arc and no timed path, constant $value by case analysis"
        } else {
            lappend failures "$name has no arc and no timed path, and no case analysis holds it constant"
        }
    }
}
foreach line $constants {
    puts "check_models: $line"
}

# The model has no arc from an input to an output, so no such path may exist.
set data_inputs {}
foreach port [all_inputs] {
    if {[llength [get_clocks -quiet [get_full_name $port]]] == 0} {
        lappend data_inputs $port
    }
}
set through [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay min_max]
foreach end $through {
    lappend failures "path from [get_full_name [get_property $end startpoint]] to [get_full_name [$end pin]] has no arc"
}

# BLOCK TIMING
# Every figure comes from the worst slack of the block's own paths, with the
# port at zero delay from its clock and no clock uncertainty, which the chip
# adds itself. With a capture edge at one period and a launch edge at zero:
#   setup requirement      = period - worst setup slack from the port
#   hold requirement       = -worst hold slack from the port
#   late clock-to-output   = period - worst setup slack to the port
#   early clock-to-output  = worst hold slack to the port
# The reset bounds are not referred to a clock, so they are removed here and
# the resets are timed by their recovery checks, as the model writes them.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]
set resets [get_ports {core_rst_n ring_rst_n}]
unset_path_exceptions -setup -from $resets

# A delay without -add_delay replaces every delay of the port, so the first
# clock of a port goes without it and the others with it.
set input_clocks {}
foreach arc $constraints {
    lassign $arc name clock
    dict set input_clocks $name $clock 1
}
dict for {name clocks} $input_clocks {
    set add {}
    foreach clock [dict keys $clocks] {
        set_input_delay 0.0 -clock [get_clocks $clock] {*}$add [get_ports $name]
        set add -add_delay
    }
}
set output_clocks {}
foreach arc $outputs {
    lassign $arc name clock
    dict set output_clocks $name $clock 1
}
dict for {name clocks} $output_clocks {
    set add {}
    foreach clock [dict keys $clocks] {
        set_output_delay 0.0 -clock [get_clocks $clock] {*}$add [get_ports $name]
        set add -add_delay
    }
}

proc worst_slack {from to clock min_max what} {
    set worst ""
    foreach end [find_timing_paths {*}$from {*}$to -path_delay $min_max -group_path_count 1] {
        if {[$end is_path_delay] || [get_name [$end target_clk]] ne $clock} {
            error "check_models: $what ends in a path without a plain check against $clock"
        }
        set start [[$end path] start_path]
        if {[get_property [$start pin] is_port] && [$start arrival] != 0.0} {
            error "check_models: $what starts [expr {[$start arrival] * 1e9}] ns after the clock, not at zero delay"
        }
        set slack [$end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "check_models: no path for $what"
    }
    return [expr {$worst * 1e9}]
}

proc block_requirement {name clock check transition} {
    set from [list -${transition}_from [get_ports $name]]
    set to [list -to [get_clocks $clock]]
    set what "$check of $name ($transition)"
    if {$check eq "setup"} {
        set period [get_property [get_clocks $clock] period]
        return [expr {$period - [worst_slack $from $to $clock max $what]}]
    }
    return [expr {-[worst_slack $from $to $clock min $what]}]
}

proc block_clock_to_output {name clock transition bound} {
    set from [list -from [get_clocks $clock]]
    set to [list -${transition}_to [get_ports $name]]
    set what "$bound clock-to-output of $name ($transition)"
    if {$bound eq "late"} {
        set period [get_property [get_clocks $clock] period]
        return [expr {$period - [worst_slack $from $to $clock max $what]}]
    }
    return [worst_slack $from $to $clock min $what]
}

proc block_insertion {clock bound transition} {
    utl::redirectStringBegin
    report_clock_latency -clocks [get_clocks $clock] -digits 5
    set text [utl::redirectStringEnd]
    if {![regexp "$transition -> $transition\n.*?\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\n" $text -> low high]} {
        error "check_models: no $transition latency for $clock in report_clock_latency:\n$text"
    }
    return [expr {$bound eq "min" ? $low : $high}]
}

proc table_value {index values load} {
    set last [expr {[llength $index] - 1}]
    set low 0
    while {$low < $last - 1 && $load > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    set y0 [lindex $values $low]
    set y1 [lindex $values [expr {$low + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set worst_percent 0.0
set count 0
set rows {}
proc compare {port clock arc edge load model block} {
    global tolerance floor_ns failures worst_percent count rows
    set difference [expr {$model - $block}]
    set percent [expr {abs($block) > 0.0 ? 100.0 * $difference / abs($block) : 0.0}]
    set verdict ok
    if {abs($difference) > $tolerance * abs($block) && abs($difference) > $floor_ns} {
        set verdict FAIL
        set where [expr {$load eq "-" ? "" : " at $load pF"}]
        lappend failures [format "%s %s %s %s%s: model %.4f ns, block %.4f ns" $port $clock $arc $edge $where $model $block]
    }
    lappend rows [format "%-20s %-9s %-10s %-4s %7s %9.4f %9.4f %8.4f %7.2f  %s" \
                      $port $clock $arc $edge $load $model $block $difference $percent $verdict]
    set worst_percent [expr {max($worst_percent, abs($percent))}]
    incr count
}

# COMPARISON
# Setup and hold values are compared as written. Clock tree and
# clock-to-output values are nominal and take the chip's derates first.
foreach arc $insertions {
    lassign $arc clock bound transition value
    set factor $derate([expr {$bound eq "min" ? "early" : "late"}])
    compare $clock $clock "tree $bound" $transition - [expr {$value * $factor}] \
        [block_insertion $clock $bound $transition]
}

foreach arc $constraints {
    lassign $arc name clock check transition value
    compare $name $clock $check $transition - $value [block_requirement $name $clock $check $transition]
}

foreach load $loads {
    foreach arc $outputs {
        set_load $load [get_ports [lindex $arc 0]]
    }
    foreach arc $outputs {
        lassign $arc name clock transition index values
        set nominal [table_value $index $values $load]
        foreach bound {late early} {
            compare $name $clock $bound $transition [format %.3f $load] [expr {$nominal * $derate($bound)}] \
                [block_clock_to_output $name $clock $transition $bound]
        }
    }
}

# REPORT
set report_file $report_dir/check_models_${mode}_$corner.rpt
set report [open $report_file w]
puts $report "check_models: $liberty against the block in $mode at the $corner corner"
puts $report "block: 6_final.odb, [file tail $spef], $mode constraints without drivers and loads, propagated clocks"
puts $report "model: setup and hold as written, clock tree and clock-to-output late x $derate(late) and early x $derate(early)\n"
foreach line $constants {
    puts $report $line
}
if {[llength $constants] > 0} {
    puts $report ""
}
puts $report [format "%-20s %-9s %-10s %-4s %7s %9s %9s %8s %7s  %s" \
                  port clock arc edge load model block diff "diff %" result]
puts $report [join $rows "\n"]
close $report

set report [open $report_file]
puts [read $report]
close $report
puts [format "check_models: %s %s, %d comparisons, largest difference %.2f %%" $mode $corner $count $worst_percent]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "check_models: FAIL $failure"
    }
    puts "check_models: $mode $corner FAILED, [llength $failures] failures"
    exit 1
}
puts "check_models: $mode $corner passed"
