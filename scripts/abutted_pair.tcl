set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set report_dir $build_dir/reports
file mkdir $report_dir

set corner $::env(VIEW_CORNER)
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $stdcell_corners $corner]} {
    error "abutted_pair: unknown corner $corner"
}
set model $view_dir/ldpcd_$corner.lib
set sdc $view_dir/ldpcd_func.sdc
foreach file [list $model $view_dir/ldpcd.lef $sdc] {
    if {![file exists $file]} {
        error "abutted_pair: $file is missing"
    }
}

# Skew of the chip's ring clock between the ring_clk pins of neighbouring
# instances, as the integration notes assume it. It is added to the ring
# clock's uncertainty on the path between the instances only.
set ring_skew 0.3

# PAIR FROM THE VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(NUM_CORES)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $view_dir/ldpcd.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
read_liberty $model
read_verilog $project_dir/tests/abutted_pair/ldpcd_pair.v
link_design ldpcd_pair

# DELIVERED CONSTRAINTS
# The block's func SDC is run in a safe interpreter that only records the
# commands, so that each can be moved from the block's ports to the pair's.
# A command outside this list stops the check.
set sdc_commands {}
proc record_sdc {command args} {
    lappend ::sdc_commands [list $command {*}$args]
    return ""
}
proc sdc_objects {kind names} {
    set objects {}
    foreach name $names {
        lappend objects "$kind:$name"
    }
    return $objects
}
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set reader [interp create -safe]
foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock
    set_max_delay set_false_path set_load set_driving_cell set_case_analysis
    set_timing_derate set_input_delay set_output_delay} {
    interp alias $reader $command {} record_sdc $command
}
foreach {getter kind} {get_ports port get_pins pin get_clocks clock} {
    interp alias $reader $getter {} sdc_objects $kind
}
if {[catch {interp eval $reader $sdc_text} message]} {
    error "abutted_pair: $sdc not read: $message"
}
interp delete $reader

proc flatten {value} {
    set objects {}
    foreach item $value {
        if {[regexp {^(port|pin|clock):} $item]} {
            lappend objects $item
        } elseif {$item ne $value} {
            lappend objects {*}[flatten $item]
        } else {
            error "abutted_pair: '$item' is not a port, pin or clock"
        }
    }
    return $objects
}

# Splits the arguments of a recorded command into flags, options with a value
# and the remaining values.
proc parse_sdc {command arguments flags options} {
    set parsed {}
    set values {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $flags} {
                dict set parsed $word 1
            } elseif {$word in $options} {
                incr i
                dict set parsed $word [lindex $arguments $i]
            } else {
                error "abutted_pair: $command $word is not handled"
            }
        } else {
            lappend values $word
        }
    }
    return [list $parsed $values]
}

# BLOCK PORTS ON THE PAIR
# Each block port maps to the pair ports wired to it on either instance. The
# ring ports map through one instance only, because the east ring inputs and
# the west ring outputs meet each other.
set pair_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        set pin_name [get_full_name $pin]
        if {[regexp {^u_(west|east)/(.+)$} $pin_name -> side block_port]} {
            dict lappend pair_ports $block_port $name
        }
    }
}
if {[dict size $pair_ports] == 0} {
    error "abutted_pair: no pair port reaches an instance"
}
dict for {block_port names} $pair_ports {
    if {[llength $names] > 2} {
        error "abutted_pair: block port $block_port maps to [llength $names] pair ports: $names"
    }
}

# A block port that reaches no pair port means that the pair's netlist lacks
# a port of the block, whose budget would then go unchecked.
proc pair_objects {objects} {
    global pair_ports
    set ports {}
    set clocks {}
    foreach object [flatten $objects] {
        regexp {^(\w+):(.*)$} $object -> kind name
        if {$kind eq "port"} {
            if {![dict exists $pair_ports $name]} {
                error "abutted_pair: block port $name is not wired to the pair's ports"
            }
            lappend ports {*}[dict get $pair_ports $name]
        } elseif {$kind eq "clock"} {
            lappend clocks $name
        } else {
            error "abutted_pair: pin $name of the block has no place on the pair"
        }
    }
    set result {}
    if {[llength $ports] > 0} {
        lappend result [get_ports [lsort -unique $ports]]
    }
    if {[llength $clocks] > 0} {
        lappend result [get_clocks $clocks]
    }
    return [concat {*}$result]
}

# DERATES AND CLOCKS
set derate(early) ""
set derate(late) ""
set uncertainty {}
set clock_ports {}
foreach entry $sdc_commands {
    set arguments [lassign $entry command]
    if {$command eq "set_timing_derate"} {
        lassign [parse_sdc $command $arguments {-early -late -cell_delay -net_delay} {}] parsed values
        if {[dict exists $parsed -early]} {
            set bound early
        } else {
            set bound late
        }
        set derate($bound) [lindex $values 0]
        set_timing_derate {*}[dict keys $parsed] [lindex $values 0]
    } elseif {$command eq "create_clock"} {
        lassign [parse_sdc $command $arguments {} {-name -period -waveform}] parsed values
        set ports [pair_objects [lindex $values 0]]
        if {[llength $ports] != 1} {
            error "abutted_pair: clock [dict get $parsed -name] reaches [llength $ports] pair ports"
        }
        set waveform {}
        if {[dict exists $parsed -waveform]} {
            set waveform [list -waveform [dict get $parsed -waveform]]
        }
        create_clock -name [dict get $parsed -name] -period [dict get $parsed -period] {*}$waveform $ports
        lappend clock_ports [get_full_name $ports]
    } elseif {$command eq "set_clock_uncertainty"} {
        lassign [parse_sdc $command $arguments {-setup -hold} {}] parsed values
        lassign $values value clock
        foreach check [dict keys $parsed] {
            dict set uncertainty $clock $check $value
            set_clock_uncertainty $check $value [get_clocks $clock]
        }
    } elseif {$command eq "set_propagated_clock"} {
        set_propagated_clock [pair_objects [lindex $arguments 0]]
    }
}
if {$derate(early) eq "" || $derate(late) eq ""} {
    error "abutted_pair: no early and late derate in $sdc"
}
if {![dict exists $uncertainty ring_clk -setup] || ![dict exists $uncertainty ring_clk -hold]} {
    error "abutted_pair: no setup and hold uncertainty of ring_clk in $sdc"
}

# BUDGET REFERENCE
# The block's budgets count from the clock arrival at a register inside the
# block, late for a -max delay and early for a -min delay. The mean of the
# model's nominal clock tree paths, derated as the chip derates them, stands
# in for it.
set model_file [open $model]
set model_text [read $model_file]
close $model_file
foreach clock [dict keys $uncertainty] {
    set paths {}
    foreach bound {min max} {
        set pattern "pin\\(\"$clock\"\\).*?timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\).*?values\\(\"(\[-0-9.\]+)\"\\)"
        if {![regexp $pattern $model_text -> value]} {
            error "abutted_pair: no $bound clock tree path for $clock in $model"
        }
        lappend paths $value
    }
    set mean [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    set reference($clock,-min) [expr {$mean * $derate(early)}]
    set reference($clock,-max) [expr {$mean * $derate(late)}]
    puts [format "abutted_pair: %s tree %.3f to %.3f ns, reference %.3f ns early, %.3f ns late" \
              $clock {*}$paths $reference($clock,-min) $reference($clock,-max)]
}

# PORT BUDGETS, EXCEPTIONS, DRIVERS AND LOADS
# Clock ports keep no driving cell, because the pair's clocks stand for the
# chip's tree at the instance pins.
set port_delays 0
foreach entry $sdc_commands {
    set arguments [lassign $entry command]
    switch -- $command {
        set_input_delay - set_output_delay {
            lassign [parse_sdc $command $arguments {-min -max -add_delay -rise -fall} {-clock -reference_pin}] parsed values
            lassign $values value objects
            set ports [pair_objects $objects]
            set clock [lindex [flatten [dict get $parsed -clock]] 0]
            regsub {^clock:} $clock {} clock
            set bounds [lsearch -all -inline {-min -max} [dict keys $parsed]]
            if {[llength $bounds] == 0} {
                set bounds {-min -max}
            }
            foreach bound $bounds {
                set shift 0.0
                if {[dict exists $parsed -reference_pin]} {
                    set shift $reference($clock,$bound)
                }
                if {$command eq "set_output_delay"} {
                    set shift [expr {-$shift}]
                }
                $command [expr {$value + $shift}] -clock [get_clocks $clock] $bound -add_delay $ports
                incr port_delays
            }
        }
        set_max_delay - set_false_path {
            lassign [parse_sdc $command $arguments {-setup -hold -rise -fall -ignore_clock_latency} {-from -to -through}] parsed values
            set arguments {}
            foreach key [dict keys $parsed] {
                if {$key in {-from -to -through}} {
                    lappend arguments $key [pair_objects [dict get $parsed $key]]
                } else {
                    lappend arguments $key
                }
            }
            $command {*}$arguments {*}$values
        }
        set_load {
            lassign [parse_sdc $command $arguments {-pin_load} {}] parsed values
            set_load [lindex $values 0] [pair_objects [lindex $values 1]]
        }
        set_driving_cell {
            lassign [parse_sdc $command $arguments {} {-lib_cell -pin -input_transition_rise -input_transition_fall}] parsed values
            set ports {}
            foreach port [pair_objects [lindex $values 0]] {
                if {[get_full_name $port] ni $clock_ports} {
                    lappend ports $port
                }
            }
            if {[llength $ports] > 0} {
                set_driving_cell {*}$parsed $ports
            }
        }
        set_case_analysis {
            lassign $arguments value objects
            set_case_analysis $value [pair_objects $objects]
        }
        current_design - set_timing_derate - create_clock - set_clock_uncertainty - set_propagated_clock {
        }
        default {
            error "abutted_pair: $command in $sdc is not handled"
        }
    }
}
if {$port_delays == 0} {
    error "abutted_pair: no port delay of $sdc reaches the pair"
}

# DERATE RULE
# The models rely on the timer derating their delay arcs like any cell arc
# and leaving their check arcs alone. The link between the instances is one
# clock-to-output arc and one check, so both are compared without and with
# the derates.
proc link_path {min_max} {
    set end [lindex [find_timing_paths -to [get_pins {u_east/ring_in_*}] -path_delay $min_max] 0]
    if {$end eq ""} {
        error "abutted_pair: no $min_max path between the instances"
    }
    return [list [$end data_arrival_time] [$end margin]]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach min_max {max min} {
    set nominal($min_max) [link_path $min_max]
}
set_timing_derate -early $derate(early)
set_timing_derate -late $derate(late)
set rule_lines {}
foreach min_max {max min} bound {late early} check {setup hold} {
    lassign $nominal($min_max) arrival margin
    lassign [link_path $min_max] derated_arrival derated_margin
    set ratio [expr {$derated_arrival / $arrival}]
    lappend rule_lines [format "derate rule, %s: clock-to-output %.4f ns without derates, %.4f ns with (x %.4f), %s %.4f ns without, %.4f ns with" \
                            $bound [expr {$arrival * 1e9}] [expr {$derated_arrival * 1e9}] $ratio \
                            $check [expr {$margin * 1e9}] [expr {$derated_margin * 1e9}]]
    if {abs($ratio - $derate($bound)) > 1e-4 || abs($derated_margin - $margin) > 1e-15} {
        error "abutted_pair: the timer does not derate the model as the integration notes say: [lindex $rule_lines end]"
    }
}

# SLACK BY GROUP
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set groups [list \
    "ring, west to east" to [get_pins {u_east/ring_in_*}] \
    "ring input, west" from $ring_inputs \
    "ring output, east" to $ring_outputs \
    "llr input" from [get_ports {*_llr_valid *_llr_first *_llr_data[*]}] \
    "llr output" to [get_ports {*_llr_ready}] \
    "dec input" from [get_ports {*_dec_ready}] \
    "dec output" to [get_ports {*_dec_valid *_dec_last *_dec_data[*]}] \
    "scan input" from [get_ports {*_scan_in[*]}] \
    "scan output" to [get_ports {*_scan_out[*]}] \
    "resets" from [get_ports {core_rst_n ring_rst_n}]]

proc worst_slack {direction objects min_max} {
    set worst ""
    set count 0
    foreach end [find_timing_paths -$direction $objects -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        incr count
    }
    return [list $worst $count]
}

proc ring_skew {amount} {
    global uncertainty
    foreach check {-setup -hold} {
        set_clock_uncertainty $check [expr {[dict get $uncertainty ring_clk $check] + $amount}] [get_clocks ring_clk]
    }
}

set rows {}
set failures {}
foreach {label direction objects} $groups {
    if {$label eq "ring, west to east"} {
        ring_skew $ring_skew
    }
    lassign [worst_slack $direction $objects max] setup setup_count
    lassign [worst_slack $direction $objects min] hold hold_count
    if {$label eq "ring, west to east"} {
        ring_skew 0.0
    }
    set columns {}
    foreach slack [list $setup $hold] {
        if {$slack eq ""} {
            lappend columns -
        } else {
            lappend columns [format %.3f $slack]
        }
    }
    lappend rows [format "%-20s %10s %10s %8d %8d" $label {*}$columns $setup_count $hold_count]
    if {$setup_count == 0} {
        lappend failures "$label has no setup path"
    } elseif {$setup < 0.0} {
        lappend failures "$label setup slack [format %.3f $setup] ns"
    }
    if {$label ne "resets"} {
        if {$hold_count == 0} {
            lappend failures "$label has no hold path"
        } elseif {$hold < 0.0} {
            lappend failures "$label hold slack [format %.3f $hold] ns"
        }
    }
}

set report [open $report_dir/abutted_pair_$corner.rpt w]
puts $report "abutted_pair: two ldpcd from $model, [file tail $sdc] and ldpcd.lef"
puts $report [format "ring_clk %.3f ns, core_clk %.3f ns, derates %s early and %s late on every delay arc" \
                  [get_property [get_clocks ring_clk] period] [get_property [get_clocks core_clk] period] \
                  $derate(early) $derate(late)]
puts $report "ring clock skew between the instances $ring_skew ns, on the ring between them only"
puts $report "[join $rule_lines "\n"]\n"
puts $report [format "%-20s %10s %10s %8s %8s" group setup hold "setup" "hold"]
puts $report [format "%-20s %10s %10s %8s %8s" "" "(ns)" "(ns)" "ends" "ends"]
puts $report [join $rows "\n"]
close $report

# RING PATHS IN FULL
ring_skew $ring_skew
report_checks -to [get_pins {u_east/ring_in_*}] -path_delay max -format full_clock -digits 3 >> $report_dir/abutted_pair_$corner.rpt
report_checks -to [get_pins {u_east/ring_in_*}] -path_delay min -format full_clock -digits 3 >> $report_dir/abutted_pair_$corner.rpt

set report [open $report_dir/abutted_pair_$corner.rpt]
puts [read $report]
close $report
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "abutted_pair: FAIL $failure"
    }
    puts "abutted_pair: $corner FAILED"
    exit 1
}
puts "abutted_pair: $corner passed"
