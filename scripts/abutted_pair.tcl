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
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
if {$mode eq "func"} {
    set library ldpcd_$corner
    set netlist ldpcd_pair
} elseif {$mode eq "shift"} {
    set library ldpcd_shift_$corner
    set netlist ldpcd_pair_shift
} else {
    error "abutted_pair: unknown mode $mode"
}
set model $view_dir/$library.lib
set sdc $view_dir/ldpcd_$mode.sdc
foreach file [list $model $view_dir/ldpcd.lef $sdc] {
    if {![file exists $file]} {
        error "abutted_pair: $file is missing"
    }
}
set model_file [open $model]
set model_text [read $model_file]
close $model_file
if {![regexp {^\s*library\s*\(\s*"?([\w]+)"?\s*\)} $model_text -> model_library] || $model_library ne $library} {
    error "abutted_pair: $model is not library $library"
}

# Skew of the chip's clocks between the clock pins of neighbouring instances,
# as the integration notes assume it. Each is added to its clock's
# uncertainty on the paths between the instances only. Only the scan chains
# cross between the instances on core_clk, so core_skew applies in shift only.
set ring_skew 0.3
set core_skew 0.3
set skews [dict create ring_clk $ring_skew core_clk $core_skew]

# PAIR FROM THE VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(NUM_CORES)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $view_dir/ldpcd.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
read_liberty $model
read_verilog $project_dir/tests/abutted_pair/$netlist.v
link_design $netlist

# CHAIN LINK
# In shift each chain runs from the west instance's scan_out[i] to the east
# instance's scan_in[i], with the east instance placed at the west one's
# width. A straight wire between the pin centres would run through both
# instances and the west instance's notch, which holds the chip's SRAM, so
# the link is routed in the chip's area south of the row and repeated there
# by one kit buffer below the west edge of that notch. Both wires take the
# platform's signal wire RC, with the capacitance scaled by corner as in the
# block's own SPEF and the resistance not.
set chain_clocks {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set chain_lines {}
if {$mode eq "shift"} {
    set rc_file [open $platform_dir/setRC.tcl]
    set rc_text [read $rc_file]
    close $rc_file
    if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $rc_text -> wire_resistance wire_capacitance]
        || ![string is double -strict $wire_resistance] || ![string is double -strict $wire_capacitance]} {
        error "abutted_pair: no signal wire RC in $platform_dir/setRC.tcl"
    }
    set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

    # OUTLINE AND NOTCH
    set master [[ord::get_db] findMaster ldpcd]
    if {$master eq "NULL" || $master eq ""} {
        error "abutted_pair: no macro ldpcd in $view_dir/ldpcd.lef"
    }
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set pitch [expr {[$master getWidth] / double($micron)}]
    set height [expr {[$master getHeight] / double($micron)}]
    set lef_file [open $view_dir/ldpcd.lef]
    set lef_text [read $lef_file]
    close $lef_file
    if {![regexp {MACRO\s+ldpcd\s.*?LAYER\s+OVERLAP\s*;\s*POLYGON\s+([^;]+);} $lef_text -> outline]
        || [llength $outline] % 2 != 0 || [llength $outline] < 8} {
        error "abutted_pair: no OVERLAP outline of ldpcd in $view_dir/ldpcd.lef"
    }
    set corners [list "0 0" "$pitch 0" "$pitch $height" "0 $height"]
    set vertices {}
    set inner {}
    foreach {x y} $outline {
        if {![string is double -strict $x] || ![string is double -strict $y]
            || $x < 0 || $x > $pitch || $y < 0 || $y > $height} {
            error "abutted_pair: OVERLAP vertex $x $y lies outside the SIZE of ldpcd"
        }
        lappend vertices [list [expr {double($x)}] [expr {double($y)}]]
        if {$x > 0 && $x < $pitch && $y > 0 && $y < $height} {
            lappend inner [list $x $y]
        }
    }
    set missing {}
    foreach corner_point $corners {
        lassign $corner_point x y
        if {[lsearch -exact $vertices [list [expr {double($x)}] [expr {double($y)}]]] < 0} {
            lappend missing $corner_point
        }
    }
    if {[llength $missing] != 1 || [llength $inner] != 1} {
        error "abutted_pair: the OVERLAP outline of ldpcd has no single corner notch: $outline"
    }
    lassign [lindex $missing 0] corner_x corner_y
    lassign [lindex $inner 0] inner_x inner_y
    set notch [list [expr {min($corner_x, $inner_x)}] [expr {min($corner_y, $inner_y)}] \
                   [expr {max($corner_x, $inner_x)}] [expr {max($corner_y, $inner_y)}]]
    set obstacles [list "the west notch" $notch \
                       "the west instance" [list 0.0 0.0 $pitch $height] \
                       "the east instance" [list $pitch 0.0 [expr {2 * $pitch}] $height]]

    # An axis-parallel segment enters a box if it crosses its interior.
    proc enters {segment box} {
        lassign $segment x0 y0 x1 y1
        lassign $box left bottom right top
        if {$x0 == $x1} {
            return [expr {$x0 > $left && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom}]
        }
        return [expr {$y0 > $bottom && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left}]
    }

    proc pin_box {master name micron} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || $mterm eq ""} {
            error "abutted_pair: no pin $name in the abstract"
        }
        set box [$mterm getBBox]
        return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }

    # ROUTE AND BUFFER
    # The buffer stands below the notch's west edge. The block's scan_out is
    # weak, so it drives the shorter wire and the buffer the longer one, which
    # leaves about equal slews on both sides.
    set buffer_cell sg13g2_buf_4
    set buffer_x [lindex $notch 0]
    set channel 10.0 ;# um south of the row's south edge
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    if {$buffer_master eq "NULL" || $buffer_master eq ""} {
        error "abutted_pair: no $buffer_cell in the platform's LEF"
    }
    set block [ord::get_db_block]
    set east [$block findInst u_east]
    set west_lengths {}
    set east_lengths {}
    dict for {clock bits} $chain_clocks {
        foreach bit $bits {
            lassign [pin_box $master "scan_out\[$bit\]" $micron] left bottom right
            set out_x [expr {($left + $right) / 2.0}]
            if {$bottom != 0} {
                error "abutted_pair: scan_out\[$bit\] is not on the south edge"
            }
            lassign [pin_box $master "scan_in\[$bit\]" $micron] left bottom right
            set in_x [expr {$pitch + ($left + $right) / 2.0}]
            if {$bottom != 0} {
                error "abutted_pair: scan_in\[$bit\] is not on the south edge"
            }
            if {$buffer_x <= $out_x || $buffer_x >= $in_x} {
                error "abutted_pair: the buffer at x $buffer_x um is not between scan_out\[$bit\] and the east scan_in\[$bit\]"
            }
            set route [list [list $out_x 0.0 $out_x -$channel] [list $out_x -$channel $buffer_x -$channel] \
                           [list $buffer_x -$channel $in_x -$channel] [list $in_x -$channel $in_x 0.0]]
            foreach segment $route {
                foreach {name box} $obstacles {
                    if {[enters $segment $box]} {
                        error "abutted_pair: the link of chain $bit enters $name"
                    }
                }
            }
            dict set west_lengths $bit [expr {$channel + $buffer_x - $out_x}]
            dict set east_lengths $bit [expr {$in_x - $buffer_x + $channel}]

            set link [$block findNet "scan_link\[$bit\]"]
            set load [$east findITerm "scan_in\[$bit\]"]
            if {$link eq "NULL" || $load eq "NULL" || [$load getNet] ne $link} {
                error "abutted_pair: scan_link\[$bit\] does not join the instances in $netlist"
            }
            set buffer [odb::dbInst_create $block $buffer_master scan_buffer_$bit]
            set repeated [odb::dbNet_create $block scan_repeated_$bit]
            $load disconnect
            [$buffer findITerm A] connect $link
            [$buffer findITerm X] connect $repeated
            $load connect $repeated
        }
    }

    # Ten RC sections per wire, written as SPEF so that the delay calculator
    # reduces the line itself. Pin capacitances are left to the timer.
    set sections 10
    proc spef_net {net driver load length} {
        global wire_resistance wire_capacitance capacitance_scale sections
        set resistance [expr {$wire_resistance * $length}]
        set capacitance [expr {$wire_capacitance * $length * $capacitance_scale}]
        set nodes [list $driver]
        for {set node 1} {$node < $sections} {incr node} {
            lappend nodes "$net:$node"
        }
        lappend nodes $load
        set lines [list [format "*D_NET %s %.6f" $net $capacitance] "*CONN" "*I $driver O" "*I $load I" "*CAP"]
        for {set index 0} {$index <= $sections} {incr index} {
            set share [expr {$index == 0 || $index == $sections ? 0.5 : 1.0}]
            lappend lines [format "%d %s %.6f" [expr {$index + 1}] [lindex $nodes $index] \
                               [expr {$capacitance * $share / $sections}]]
        }
        lappend lines "*RES"
        for {set index 0} {$index < $sections} {incr index} {
            lappend lines [format "%d %s %s %.6f" [expr {$index + 1}] [lindex $nodes $index] \
                               [lindex $nodes [expr {$index + 1}]] [expr {$resistance / $sections}]]
        }
        return [concat $lines {"*END" ""}]
    }
    set spef_lines [list {*SPEF "ieee 1481-1999"} "*DESIGN \"$netlist\"" {*DATE ""} {*VENDOR ""} \
                        "*PROGRAM \"[file tail [info script]]\"" {*VERSION ""} \
                        {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} \
                        {*BUS_DELIMITER []} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 KOHM} {*L_UNIT 1 HENRY} ""]
    dict for {bit length} $west_lengths {
        lappend spef_lines {*}[spef_net "scan_link\[$bit\]" "u_west:scan_out\[$bit\]" scan_buffer_$bit:A $length]
        lappend spef_lines {*}[spef_net scan_repeated_$bit scan_buffer_$bit:X "u_east:scan_in\[$bit\]" \
                                   [dict get $east_lengths $bit]]
    }
    set link_dir $build_dir/abutted_pair
    file mkdir $link_dir
    set spef_file [open $link_dir/chain_link_$corner.spef w]
    puts $spef_file [join $spef_lines "\n"]
    close $spef_file
    read_spef $link_dir/chain_link_$corner.spef

    lappend chain_lines [format "chain wire: south of the row, %.1f um below its edge, clear of both instances and of the west notch (x %.1f to %.1f um, y %.1f to %.3f um)" \
                             $channel {*}[lmap index {0 2 1 3} {lindex $notch $index}]]
    foreach side {west east} {
        set lengths [dict values [set ${side}_lengths]]
        set longest($side) [tcl::mathfunc::max {*}$lengths]
        set span($side) [format "%.1f to %.1f um" [tcl::mathfunc::min {*}$lengths] $longest($side)]
    }
    lappend chain_lines [format "chain wire: %s at x %.1f um, scan_out to buffer %s, buffer to east scan_in %s, pitch %.1f um" \
                             $buffer_cell $buffer_x $span(west) $span(east) $pitch]
    lappend chain_lines [format "chain wire RC: %.4g kohm/um and %.4g pF/um (setRC.tcl, signal), capacitance x %.2f at %s" \
                             $wire_resistance $wire_capacitance $capacitance_scale $corner]
    foreach side {west east} label {"scan_out side" "scan_in side"} {
        lappend chain_lines [format "chain wire, %s: %.3f kohm and %.4f pF at %.1f um, distributed Elmore delay %.3f ns" \
                                 $label [expr {$wire_resistance * $longest($side)}] \
                                 [expr {$wire_capacitance * $longest($side) * $capacitance_scale}] $longest($side) \
                                 [expr {0.5 * $wire_resistance * $wire_capacitance * $capacitance_scale * $longest($side) ** 2}]]
    }
}

# DELIVERED CONSTRAINTS
# The block's SDC of the mode is run in a safe interpreter that only records
# the commands, so that each can be moved from the block's ports to the
# pair's. A command outside this list stops the check.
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
foreach {getter kind} {get_ports port get_pins pin get_clocks clock get_cells cell} {
    interp alias $reader $getter {} sdc_objects $kind
}
if {[catch {interp eval $reader $sdc_text} message]} {
    error "abutted_pair: $sdc not read: $message"
}
interp delete $reader

proc flatten {value} {
    set objects {}
    foreach item $value {
        if {[regexp {^(port|pin|clock|cell):} $item]} {
            lappend objects $item
        } elseif {$item ne $value} {
            lappend objects {*}[flatten $item]
        } else {
            error "abutted_pair: '$item' is not a port, pin, cell or clock"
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
            error "abutted_pair: $kind $name of the block has no place on the pair"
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
foreach clock [dict keys $skews] {
    if {![dict exists $uncertainty $clock -setup] || ![dict exists $uncertainty $clock -hold]} {
        error "abutted_pair: no setup and hold uncertainty of $clock in $sdc"
    }
}

# BUDGET REFERENCE
# The block's budgets count from the clock arrival at a register inside the
# block, late for a -max delay and early for a -min delay. The mean of the
# model's nominal clock tree paths, derated as the chip derates them, stands
# in for it.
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
set block_exceptions {}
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
            set description [list $command {*}$values]
            set inside 0
            foreach key [dict keys $parsed] {
                if {$key ni {-from -to -through}} {
                    lappend arguments $key
                    lappend description $key
                    continue
                }
                set objects [flatten [dict get $parsed $key]]
                set cells [llength [lsearch -all $objects cell:*]]
                if {$cells > 0 && $cells < [llength $objects]} {
                    error "abutted_pair: $command $key mixes cells of the block with other objects"
                } elseif {$cells > 0} {
                    set inside 1
                    lappend description $key "$cells registers of the block"
                } else {
                    lappend arguments $key [pair_objects $objects]
                    lappend description $key [regsub -all {\w+:} [join $objects] {}]
                }
            }
            # A bound from or to the block's own registers constrains paths
            # inside the block only, which the block's sign-off times. It is
            # left out here, and CROSSINGS BETWEEN THE INSTANCES checks that
            # no pair path would need it.
            if {$inside} {
                lappend block_exceptions [join $description]
                continue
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
# the derates, on the endpoint and edge that are worst without them, since
# another ring input or the other edge can be worst with them.
proc link_path {min_max ends edges} {
    set worst ""
    foreach edge $edges {
        set end [lindex [find_timing_paths -${edge}_to $ends -path_delay $min_max] 0]
        if {$end ne "" && ($worst eq "" || [$end slack] < [lindex $worst 3])} {
            set worst [list [$end data_arrival_time] [$end margin] [get_full_name [$end pin]] [$end slack] $edge]
        }
    }
    if {$worst eq ""} {
        error "abutted_pair: no $min_max path between the instances"
    }
    return $worst
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach min_max {max min} {
    set nominal($min_max) [link_path $min_max [get_pins {u_east/ring_in_*}] {rise fall}]
}
set_timing_derate -early $derate(early)
set_timing_derate -late $derate(late)
set rule_lines {}
foreach min_max {max min} bound {late early} check {setup hold} {
    lassign $nominal($min_max) arrival margin end_pin slack edge
    lassign [link_path $min_max [get_pins $end_pin] $edge] derated_arrival derated_margin
    set ratio [expr {$derated_arrival / $arrival}]
    lappend rule_lines [format "derate rule, %s at %s %s: clock-to-output %.4f ns without derates, %.4f ns with (x %.4f), %s %.4f ns without, %.4f ns with" \
                            $bound $end_pin $edge [expr {$arrival * 1e9}] [expr {$derated_arrival * 1e9}] $ratio \
                            $check [expr {$margin * 1e9}] [expr {$derated_margin * 1e9}]]
    if {abs($ratio - $derate($bound)) > 1e-4 || abs($derated_margin - $margin) > 1e-15} {
        error "abutted_pair: the timer does not derate the model as the integration notes say: [lindex $rule_lines end]"
    }
}

# SLACK BY GROUP
# In shift scan_en is grouped by the clock of the registers it reaches, with
# launches against both clocks. Every other scan group takes the paths
# launched on one clock into its own ends, and each of them must be captured
# on that clock too. OpenSTA returned no paths for -from clock combined with
# -through once the SDC's clock exceptions were read, so the groups select by
# clock and end instead.
set groups {}
proc group {label skew_clock clock options} {
    lappend ::groups [list $label $skew_clock $clock $options]
}
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
group "ring, west to east" ring_clk "" [list -to [get_pins {u_east/ring_in_*}]]
group "ring input, west" "" "" [list -from $ring_inputs]
group "ring output, east" "" "" [list -to $ring_outputs]
group "llr input" "" "" [list -from [get_ports {*_llr_valid *_llr_first *_llr_data[*]}]]
group "llr output" "" "" [list -to [get_ports {*_llr_ready}]]
group "dec input" "" "" [list -from [get_ports {*_dec_ready}]]
group "dec output" "" "" [list -to [get_ports {*_dec_valid *_dec_last *_dec_data[*]}]]

proc chain_bits {name bits} {
    set names {}
    foreach bit $bits {
        lappend names "$name\[$bit\]"
    }
    return $names
}
if {$mode eq "func"} {
    group "scan input" "" "" [list -from [get_ports {*_scan_in[*]}]]
    group "scan output" "" "" [list -to [get_ports {*_scan_out[*]}]]
} else {
    set all_bits [concat {*}[dict values $chain_clocks]]
    foreach family {"scan enable" "scan input" "scan output" "chain link"} {
        dict for {clock bits} $chain_clocks {
            set skew_clock ""
            set from [get_clocks $clock]
            switch -- $family {
                "scan enable" {
                    set from [get_ports scan_en]
                    set ends [get_clocks $clock]
                }
                "scan input" {set ends [get_pins [chain_bits u_west/scan_in $bits]]}
                "scan output" {set ends [get_ports [chain_bits east_scan_out $bits]]}
                "chain link" {
                    set ends [get_pins [chain_bits u_east/scan_in $bits]]
                    set skew_clock $clock
                }
            }
            group "$family, [string map {_clk {}} $clock]" $skew_clock $clock [list -from $from -to $ends]
        }
    }
}
group "resets" "" "" [list -from [get_ports {core_rst_n ring_rst_n}]]

# Returns the worst slack, the number of ends and the number of ends captured
# on a clock other than the one given.
proc worst_slack {options min_max {clock ""}} {
    set worst ""
    set count 0
    set others 0
    foreach end [find_timing_paths {*}$options -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        incr count
        if {$clock ne "" && [get_name [$end target_clk]] ne $clock} {
            incr others
        }
    }
    return [list $worst $count $others]
}

proc clock_skew {clock amount} {
    global uncertainty
    foreach check {-setup -hold} {
        set_clock_uncertainty $check [expr {[dict get $uncertainty $clock $check] + $amount}] [get_clocks $clock]
    }
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return -
    }
    return [format %.3f $slack]
}

set rows {}
set skew_lines {}
set failures {}
foreach entry $groups {
    lassign $entry label skew_clock clock options
    if {$skew_clock ne ""} {
        lassign [worst_slack $options min] hold_without_skew
        clock_skew $skew_clock [dict get $skews $skew_clock]
    }
    lassign [worst_slack $options max $clock] setup setup_count setup_others
    lassign [worst_slack $options min $clock] hold hold_count hold_others
    if {$skew_clock ne ""} {
        clock_skew $skew_clock 0.0
        lappend skew_lines [format "%s: hold %s ns with %.3f ns of %s skew, %s ns without" \
                                $label [slack_text $hold] [dict get $skews $skew_clock] $skew_clock \
                                [slack_text $hold_without_skew]]
    }
    lappend rows [format "%-20s %10s %10s %8d %8d" $label [slack_text $setup] [slack_text $hold] \
                      $setup_count $hold_count]
    if {$setup_others + $hold_others > 0} {
        lappend failures "$label has [expr {$setup_others + $hold_others}] ends captured on a clock other than $clock"
    }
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

# CROSSINGS BETWEEN THE INSTANCES
# Without the block's register bounds a path launched by an instance on one
# clock and captured on the other would be timed at the full period, so there
# must be none. The same query on one clock must find paths.
proc launched_paths {launch capture} {
    set count 0
    foreach min_max {max min} {
        incr count [llength [find_timing_paths -from [get_pins [list u_west/$launch u_east/$launch]] \
                                 -to [get_clocks $capture] -path_delay $min_max -group_path_count 100000]]
    }
    return $count
}
set crossing_lines {}
if {[llength $block_exceptions] > 0} {
    foreach {launch capture} {core_clk ring_clk ring_clk core_clk} {
        set count [launched_paths $launch $capture]
        set own [launched_paths $launch $launch]
        lappend crossing_lines "instances' $launch pins to $capture: $count paths, to $launch: $own paths"
        if {$own == 0} {
            error "abutted_pair: no path from the instances' $launch pins to $launch"
        }
        if {$count > 0} {
            lappend failures "$count paths from the instances' $launch pins are captured on $capture"
        }
    }
}

# CHAIN LINK LIMITS
# Every pin of the link is held to the kit's max_transition, which also binds
# the block's own cells behind scan_out and scan_in, and to a limit of the
# model or the buffer where they give one. The load on scan_out must stay
# within the model's output tables, past whose largest load the timer
# extrapolates.
proc liberty_group {text kind name} {
    set pattern "(?:^|\\s)$kind\\s*\\(\\s*\"?[regsub -all {[][\\.]} $name {\\&}]\"?\\s*\\)\\s*"
    if {![regexp -indices $pattern $text found]} {
        return ""
    }
    set depth 0
    set start [expr {[lindex $found 1] + 1}]
    if {[string index $text $start] ne "\{"} {
        return ""
    }
    for {set index $start} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return [string range $text [expr {$start + 1}] [expr {$index - 1}]]
            }
        }
    }
    error "abutted_pair: $kind $name has no closing brace"
}

# Returns an attribute of the group itself, not of the groups inside it.
proc liberty_attribute {group name} {
    while {[regsub -all {\{[^{}]*\}} $group "" group]} {}
    if {[regexp "(?:^|\[\\s;\])$name\\s*:\\s*(\[-+0-9.eE\]+)\\s*;" $group -> value]} {
        return $value
    }
    return ""
}

proc library_default {text name} {
    if {[regexp "default_$name\\s*:\\s*(\[-+0-9.eE\]+)\\s*;" $text -> value]} {
        return $value
    }
    return ""
}

proc tighter {limit source value value_source} {
    if {$value ne "" && ($limit eq "" || $value < $limit)} {
        return [list $value $value_source]
    }
    return [list $limit $source]
}

set slew_lines {}
if {$mode eq "shift"} {
    set kit_file [open $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib]
    set kit_text [read $kit_file]
    close $kit_file
    set kit_slew [library_default $kit_text max_transition]
    set kit_load [library_default $kit_text max_capacitance]
    set buffer_group [liberty_group $kit_text cell $buffer_cell]
    if {$kit_slew eq "" || $buffer_group eq ""} {
        error "abutted_pair: no default_max_transition or no $buffer_cell in the kit's Liberty"
    }
    set model_cell [liberty_group $model_text cell ldpcd]
    set model_slew [library_default $model_text max_transition]
    set model_load [library_default $model_text max_capacitance]

    set pin_limits {}
    foreach name {A X} {
        set group [liberty_group $buffer_group pin $name]
        if {$group eq ""} {
            error "abutted_pair: no pin $name of $buffer_cell in the kit's Liberty"
        }
        dict set pin_limits $name [tighter $kit_slew "kit" [liberty_attribute $group max_transition] "$buffer_cell $name"]
    }
    set buffer_load [liberty_attribute [liberty_group $buffer_group pin X] max_capacitance]
    if {$buffer_load eq ""} {
        set buffer_load $kit_load
    }

    set worst_slew {}
    set worst_load {}
    set worst_buffer_load {}
    set link_delays {}
    dict for {clock bits} $chain_clocks {
        set label "chain link, [string map {_clk {}} $clock]"
        foreach bit $bits {
            set out_group [liberty_group $model_cell pin "scan_out\[$bit\]"]
            set in_group [liberty_group $model_cell pin "scan_in\[$bit\]"]
            if {$out_group eq "" || $in_group eq ""} {
                error "abutted_pair: no pin scan_out\[$bit\] or scan_in\[$bit\] in $model"
            }
            set limits {}
            foreach {pin group} [list "u_west/scan_out\[$bit\]" $out_group "u_east/scan_in\[$bit\]" $in_group] {
                lassign [tighter $kit_slew "kit" $model_slew "model"] limit source
                dict set limits $pin [tighter $limit $source [liberty_attribute $group max_transition] "model pin"]
            }
            dict set limits scan_buffer_$bit/A [dict get $pin_limits A]
            dict set limits scan_buffer_$bit/X [dict get $pin_limits X]

            set slews {}
            foreach name [list "u_west/scan_out\[$bit\]" scan_buffer_$bit/A scan_buffer_$bit/X "u_east/scan_in\[$bit\]"] {
                set slew [get_property [get_pins $name] slew_max]
                if {![string is double -strict $slew]} {
                    error "abutted_pair: no slew at $name"
                }
                lassign [dict get $limits $name] limit source
                lappend slews [format %.3f $slew]
                if {$worst_slew eq "" || $slew - $limit > [lindex $worst_slew 0] - [lindex $worst_slew 2]} {
                    set worst_slew [list $slew $name $limit $source]
                }
                if {$slew > $limit} {
                    lappend failures [format "%s slew at %s %.3f ns, limit %.3f ns (%s)" $label $name $slew $limit $source]
                }
            }

            # The smallest of the largest loads of the pin's own tables, or
            # the template's if they give none.
            set largest {}
            foreach {-> index} [regexp -all -inline {index_1\s*\(\s*"([^"]+)"\s*\)} $out_group] {
                lappend largest [tcl::mathfunc::max {*}[split [string map {" " ""} $index] ,]]
            }
            if {[llength $largest] == 0} {
                if {![regexp {lu_table_template\s*\(\s*\w+\s*\)\s*\{[^\}]*?variable_1\s*:\s*total_output_net_capacitance;[^\}]*?index_1\s*\(\s*"([^"]+)"} \
                          $model_text -> index]} {
                    error "abutted_pair: no output load table of scan_out\[$bit\] in $model"
                }
                lappend largest [tcl::mathfunc::max {*}[split [string map {" " ""} $index] ,]]
            }
            set table_load [tcl::mathfunc::min {*}$largest]
            lassign [tighter "" "" $model_load "model"] load_limit load_source
            lassign [tighter $load_limit $load_source [liberty_attribute $out_group max_capacitance] "model pin"] load_limit load_source
            set loads {}
            foreach net [list "scan_link\[$bit\]" scan_repeated_$bit] {
                if {[catch {expr {[[get_nets $net] capacitance [sta::cmd_scene] max] * 1e12}} load]} {
                    error "abutted_pair: no load on $net: $load"
                }
                lappend loads $load
            }
            lassign $loads load repeated_load
            set pin "u_west/scan_out\[$bit\]"
            if {$worst_load eq "" || $load - $table_load > [lindex $worst_load 0] - [lindex $worst_load 2]} {
                set worst_load [list $load $pin $table_load $load_limit $load_source]
            }
            if {$load > $table_load} {
                lappend failures [format "%s load on %s %.4f pF past the model's table (%.4f pF)" $label $pin $load $table_load]
            }
            if {$load_limit ne "" && $load > $load_limit} {
                lappend failures [format "%s load on %s %.4f pF past max_capacitance %.4f pF (%s)" \
                                      $label $pin $load $load_limit $load_source]
            }
            if {$worst_buffer_load eq "" || $repeated_load > [lindex $worst_buffer_load 0]} {
                set worst_buffer_load [list $repeated_load scan_buffer_$bit/X]
            }
            if {$buffer_load ne "" && $repeated_load > $buffer_load} {
                lappend failures [format "%s load on scan_buffer_%d/X %.4f pF past max_capacitance %.4f pF (kit)" \
                                      $label $bit $repeated_load $buffer_load]
            }

            # Link delay from the derated arrivals, edge for edge
            set delays {}
            foreach bound {min max} {
                set edges {}
                foreach edge {rise fall} {
                    lappend edges [expr {[get_property [get_pins "u_east/scan_in\[$bit\]"] arrival_${bound}_$edge]
                                         - [get_property [get_pins "u_west/scan_out\[$bit\]"] arrival_${bound}_$edge]}]
                }
                lappend delays [tcl::mathfunc::$bound {*}$edges]
            }
            lappend link_delays {*}$delays
            lappend slew_lines [format "chain %d: slew %s ns at scan_out, buffer input, buffer output and east scan_in, load %.4f pF on scan_out and %.4f pF on the buffer, delay %.3f to %.3f ns" \
                                    $bit [join $slews ", "] $load $repeated_load {*}$delays]
        }
    }
    lappend chain_lines [format "chain wire slew: worst %.3f ns at %s, limit %.3f ns (%s)" {*}$worst_slew]
    lassign $worst_load load pin table_load load_limit load_source
    lappend chain_lines [format "chain wire load on scan_out: worst %.4f pF at %s, model table up to %.4f pF, max_capacitance %s" \
                             $load $pin $table_load [expr {$load_limit eq "" ? "none" : "$load_limit pF ($load_source)"}]]
    lappend chain_lines [format "chain wire load on the buffer: worst %.4f pF at %s, max_capacitance %s pF (kit)" \
                             {*}$worst_buffer_load $buffer_load]
    lappend chain_lines [format "chain wire delay, scan_out to east scan_in with the buffer: %.3f ns early to %.3f ns late, derated" \
                             [tcl::mathfunc::min {*}$link_delays] [tcl::mathfunc::max {*}$link_delays]]
}

set report_file $report_dir/abutted_pair_${mode}_$corner.rpt
set report [open $report_file w]
puts $report "abutted_pair: two ldpcd in $mode from $model, [file tail $sdc] and ldpcd.lef"
puts $report [format "ring_clk %.3f ns, core_clk %.3f ns, derates %s early and %s late on every delay arc" \
                  [get_property [get_clocks ring_clk] period] [get_property [get_clocks core_clk] period] \
                  $derate(early) $derate(late)]
puts $report "ring clock skew between the instances $ring_skew ns, on the ring between them only"
if {$mode eq "shift"} {
    puts $report "core clock skew between the instances $core_skew ns, on the chains between them only"
    puts $report [join $chain_lines "\n"]
}
puts $report "[join $rule_lines "\n"]\n"
puts $report [format "%-20s %10s %10s %8s %8s" group setup hold "setup" "hold"]
puts $report [format "%-20s %10s %10s %8s %8s" "" "(ns)" "(ns)" "ends" "ends"]
puts $report [join $rows "\n"]
puts $report "\n[join $skew_lines "\n"]"
if {[llength $block_exceptions] > 0} {
    puts $report "\nbounds between the block's own registers, not applied to the pair:"
    puts $report [join $block_exceptions "\n"]
    puts $report [join $crossing_lines "\n"]
}
if {$mode eq "shift"} {
    puts $report "\n[join $slew_lines "\n"]"
}
close $report

# LINK PATHS IN FULL
clock_skew ring_clk $ring_skew
report_checks -to [get_pins {u_east/ring_in_*}] -path_delay max -format full_clock -digits 3 >> $report_file
report_checks -to [get_pins {u_east/ring_in_*}] -path_delay min -format full_clock -digits 3 >> $report_file
if {$mode eq "shift"} {
    clock_skew core_clk $core_skew
    foreach min_max {max min} {
        report_checks -to [get_pins [chain_bits u_east/scan_in $all_bits]] -path_delay $min_max \
            -format full_clock -fields {slew cap input_pins} -digits 3 >> $report_file
    }
}

set report [open $report_file]
puts [read $report]
close $report
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "abutted_pair: FAIL $failure"
    }
    puts "abutted_pair: $mode $corner FAILED"
    exit 1
}
puts "abutted_pair: $mode $corner passed"
