set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set work_dir $build_dir/views_work
set report_dir $build_dir/reports
file mkdir $report_dir

set corner $::env(VIEW_CORNER)
set liberty $view_dir/ldpcd_$corner.lib
if {[info exists ::env(CHECK_LIBERTY)]} {
    set liberty [file normalize $::env(CHECK_LIBERTY)]
}
set tolerance 0.05
# Liberty values carry five decimals, so differences under 1 ps are rounding.
set floor_ns 0.001
set loads {0.010 0.050}

set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} {
    error "check_models: unknown corner $corner"
}
foreach file [list $liberty $view_dir/ldpcd_$corner.spef $work_dir/ldpcd_func_models.sdc $build_dir/6_final.odb] {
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
read_spef $view_dir/ldpcd_$corner.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $work_dir/ldpcd_func_models.sdc
set_propagated_clock [all_clocks]

# DERATES
# Clock-to-output arcs are nominal in the model and are derated at the top
# like any cell arc, so they are compared after the SDC's cell derates.
set sdc_file [open $work_dir/ldpcd_func_models.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
foreach bound {early late} {
    if {![regexp -line "^set_timing_derate -$bound (\[0-9.\]+) -cell_delay" $sdc_text -> derate($bound)]} {
        error "check_models: no -$bound -cell_delay derate in the model constraints"
    }
}

# MODEL ARCS
set model_file [open $liberty]
set model_lines [split [read $model_file] "\n"]
close $model_file
set library ""
set cell ""
set constraints {}
set outputs {}
set insertions {}
set pin ""
set type ""
set transition ""
foreach line $model_lines {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> library]} {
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
if {$library ne "ldpcd_$corner" || $cell ne "ldpcd"} {
    error "check_models: $liberty holds library '$library' cell '$cell', not ldpcd_$corner ldpcd"
}
if {[llength $constraints] == 0 || [llength $outputs] == 0 || [llength $insertions] == 0} {
    error "check_models: no setup, hold, clock-to-output or clock tree arcs read from $liberty"
}

# PORTS WITHOUT ARCS
# A port without an arc must have no constrained path in the block either.
set modelled {}
foreach arc [concat $constraints $outputs] {
    dict set modelled [lindex $arc 0] 1
}
set failures {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $modelled $name] || [llength [get_clocks -quiet $name]] > 0} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max]
    } elseif {$direction eq "output"} {
        set paths [find_timing_paths -to $port -path_delay min_max]
    } else {
        continue
    }
    if {[llength $paths] > 0} {
        lappend failures "$name has timed paths but no arc"
    } else {
        puts "check_models: $name has no arc and no timed path"
    }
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
# The same figure as an arc, from the block's own paths: the port is timed at
# zero delay from its clock, and the worst endpoint sets the value.
proc block_margin {port clock check transition} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    unset_input_delay $port
    set_input_delay 0.0 -clock [get_clocks $clock] $port
    set worst ""
    foreach end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set target [$end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} {
            continue
        }
        set data [$end data_arrival_time]
        set clock_delay [$end target_clk_delay]
        if {$check eq "setup"} {
            set value [expr {$data - $clock_delay + [$end margin]}]
        } else {
            set value [expr {$clock_delay - $data + [$end margin]}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "check_models: no $check path from [get_full_name $port] ($transition) at $clock"
    }
    return [expr {$worst * 1e9}]
}

proc block_clock_to_output {port clock transition min_max} {
    set worst ""
    foreach end [find_timing_paths -${transition}_to $port -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 100] {
        if {[get_name [get_property $end startpoint_clock]] ne $clock} {
            continue
        }
        set value [$end data_arrival_time]
        if {$worst eq "" || ($min_max eq "max" && $value > $worst) || ($min_max eq "min" && $value < $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "check_models: no $min_max path from $clock to [get_full_name $port] ($transition)"
    }
    return [expr {$worst * 1e9}]
}

proc clock_latency {clock bound transition} {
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

proc compare {model block} {
    global tolerance floor_ns failures
    set difference [expr {$model - $block}]
    set percent [expr {abs($block) > 0.0 ? 100.0 * $difference / abs($block) : 0.0}]
    set verdict ok
    if {abs($difference) > $tolerance * abs($block) && abs($difference) > $floor_ns} {
        set verdict FAIL
    }
    return [list $difference $percent $verdict]
}

# COMPARISON
set report [open $report_dir/check_models_$corner.rpt w]
set header [format "%-20s %-9s %-6s %-4s %7s %9s %9s %8s %7s  %s" \
                port clock arc edge load model block diff "diff %" result]
puts $report "check_models: $liberty against the block at the $corner corner"
puts $report "setup and hold as written, clock-to-output late x $derate(late) and early x $derate(early)\n"
puts $report $header
set worst_percent 0.0
set count 0

foreach arc $insertions {
    lassign $arc clock bound transition value
    set block [clock_latency $clock $bound $transition]
    set model [expr {$value * $derate([expr {$bound eq "min" ? "early" : "late"}])}]
    lassign [compare $model $block] difference percent verdict
    puts $report [format "%-20s %-9s %-6s %-4s %7s %9.4f %9.4f %8.4f %7.2f  %s" \
                      $clock $clock "tree $bound" $transition - $model $block $difference $percent $verdict]
    if {$verdict ne "ok"} {
        lappend failures "$clock $bound clock tree $transition: model [format %.4f $model] ns, block [format %.4f $block] ns"
    }
    set worst_percent [expr {max($worst_percent, abs($percent))}]
    incr count
}

foreach arc $constraints {
    lassign $arc name clock check transition value
    set block [block_margin [get_ports $name] $clock $check $transition]
    lassign [compare $value $block] difference percent verdict
    puts $report [format "%-20s %-9s %-6s %-4s %7s %9.4f %9.4f %8.4f %7.2f  %s" \
                      $name $clock $check $transition - $value $block $difference $percent $verdict]
    if {$verdict ne "ok"} {
        lappend failures "$name $check $transition: model $value ns, block [format %.4f $block] ns"
    }
    set worst_percent [expr {max($worst_percent, abs($percent))}]
    incr count
}

foreach arc $outputs {
    lassign $arc name clock
    unset_output_delay [get_ports $name]
    set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $name]
}
foreach load $loads {
    foreach arc $outputs {
        set_load $load [get_ports [lindex $arc 0]]
    }
    foreach arc $outputs {
        lassign $arc name clock transition index values
        set port [get_ports $name]
        set nominal [table_value $index $values $load]
        foreach bound {late early} min_max {max min} {
            set model [expr {$nominal * $derate($bound)}]
            set block [block_clock_to_output $port $clock $transition $min_max]
            lassign [compare $model $block] difference percent verdict
            puts $report [format "%-20s %-9s %-6s %-4s %7.3f %9.4f %9.4f %8.4f %7.2f  %s" \
                              $name $clock $bound $transition $load $model $block $difference $percent $verdict]
            if {$verdict ne "ok"} {
                lappend failures "$name $bound $transition at $load pF: model [format %.4f $model] ns, block [format %.4f $block] ns"
            }
            set worst_percent [expr {max($worst_percent, abs($percent))}]
            incr count
        }
    }
}
close $report

set report [open $report_dir/check_models_$corner.rpt]
puts [read $report]
close $report
puts [format "check_models: %s, %d comparisons, largest difference %.2f %%" $corner $count $worst_percent]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "check_models: FAIL $failure"
    }
    puts "check_models: $corner FAILED, [llength $failures] arcs off by more than [expr {$tolerance * 100}] %"
    exit 1
}
puts "check_models: $corner passed"
