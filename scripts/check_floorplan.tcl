set project_dir [file normalize [file join [file dirname [info script]] ..]]
set database $project_dir/build/ldpcd/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
# The utilization target is a starting figure, judged on the placed database.
# On a later stage (CHECK_STAGE=final) the figure is printed but not judged.
set stage placement
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {placement final}} {
    error "check_floorplan: unknown CHECK_STAGE $stage"
}

# TARGETS
set target_utilization 0.53
set utilization_tolerance 0.01
set core_margin 10.0
set macro_margin 20.0
set corridor_range {120.0 200.0}
set channel_0 195.0
set channel_1 200.0
set back_gap 30.0
set top_signal_layer Metal5
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set row_height 3.78
set core_chains 8
set llr_reach 250.0

read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A miss listed in signoff/pending under its key prints OPEN and does not fail the check.
set pending {}
if {[file exists $project_dir/signoff/pending]} {
    set pending_file [open $project_dir/signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $pending_file
}

proc check {ok message {key ""}} {
    global failures pending
    if {$ok} {
        puts "PASS  $message"
    } elseif {$key ne "" && [lsearch -exact $pending $key] >= 0} {
        puts "OPEN  $message (listed in signoff/pending as $key)"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc details {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return ": [join [lrange [lsort -unique $items] 0 9] {, }]"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc box {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set notch [list [expr {0.75 * $die_x1}] $die_y0 $die_x1 [expr {$die_y1 / 3.0}]]
set keepout [list [expr {[lindex $notch 0] - $core_margin}] $die_y0 $die_x1 [expr {[lindex $notch 3] + $core_margin}]]

# UTILIZATION
# Standard cells and macros against the core without the notch and its margin.
# Filler cells of the final database are not counted.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isFiller]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $keepout kx0 ky0 kx1 ky1
set cut_area [expr {(min($kx1, $core_x1) - max($kx0, $core_x0)) * (min($ky1, $core_y1) - max($ky0, $core_y0))}]
set notched_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $cut_area}]
set utilization [expr {($cell_area + $macro_area) / $notched_core}]

# NOTCH
set in_notch {}
set high {}
foreach inst [$block getInsts] {
    if {[overlap [box [$inst getBBox]] $keepout]} {
        lappend in_notch "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlap [box [$row getBBox]] $keepout]} {
        lappend in_notch "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[overlap [box $shape] $keepout]} {
                lappend in_notch "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [box $shape] $keepout]} {
                lappend in_notch "grid [$net getName]"
            }
        }
    }
    # Signal wires are read once here for the notch and for their layers.
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {[overlap [box [odb::dbWirePathShape_shape_get $shape]] $keepout]} {
                lappend in_notch "wire [$net getName]"
            }
            set layer [odb::dbWirePathShape_layer_get $shape]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}
check [expr {[llength $in_notch] == 0}] \
    "nothing within $core_margin um of the notch [format {(%.0f, %.0f)-(%.0f, %.0f)} {*}$notch][details $in_notch]"

# MACROS
# Rows from north to south: wrapper, column, orientation, pin side
set expected {
    {{u_bank_k0_j0 west R0 south} {u_bank_k1_j0 east R0 south}}
    {{u_bank_k2_j0 west MX north} {u_llr_j0 east MX north}}
    {{u_bank_k2_j1 west R0 south} {u_llr_j1 east R0 south}}
    {{u_bank_k0_j1 west MX north} {u_bank_k1_j1 east MX north}}
}
set macro_box [dict create]
foreach inst $macros {
    if {[regexp {(u_bank_k\d_j\d|u_llr_j\d)[./]u_macro$} [$inst getName] -> wrapper]} {
        dict set macro_box $wrapper [box [$inst getBBox]]
        dict set macro_inst $wrapper $inst
    }
}
check [expr {[dict size $macro_box] == 8}] "[dict size $macro_box] SRAM macros found by name"

proc pin_side {inst} {
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set macro [$inst getBBox]
    return [expr {$y_sum / $count < ([$macro yMin] + [$macro yMax]) / 2.0 ? "south" : "north"}]
}

set row_edges {}
set row_index 0
foreach row $expected {
    incr row_index
    set bottom {}
    set top {}
    foreach entry $row {
        lassign $entry wrapper column orient side
        if {![dict exists $macro_box $wrapper]} {
            check 0 "$wrapper macro missing"
            continue
        }
        set inst [dict get $macro_inst $wrapper]
        lassign [dict get $macro_box $wrapper] x0 y0 x1 y1
        lappend bottom $y0
        lappend top $y1
        dict set columns $column $wrapper [list $x0 $x1]
        set actual_side [pin_side $inst]
        check [expr {[$inst getOrient] eq $orient && $actual_side eq $side}] \
            "row $row_index $column $wrapper [$inst getOrient], pins $actual_side (expected $orient, $side)"
        check [expr {$x0 >= $core_x0 + $macro_margin - 1e-6 && $x1 <= $core_x1 + 1e-6 - $macro_margin
                     && $y1 <= $core_y1 + 1e-6 - $macro_margin}] \
            "$wrapper at least $macro_margin um from the core edge"
    }
    lappend row_edges [list [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::max {*}$top] $bottom $top]
}

if {[llength $row_edges] == 4} {
    lassign [lindex $row_edges 0] row_1_bottom
    lassign [lindex $row_edges 1] row_2_bottom row_2_top row_2_bottoms
    lassign [lindex $row_edges 2] row_3_bottom row_3_top row_3_bottoms row_3_tops
    lassign [lindex $row_edges 3] row_4_bottom row_4_top
    set channel_0_height [expr {$row_1_bottom - $row_2_top}]
    set channel_1_height [expr {$row_3_bottom - $row_4_top}]
    check [expr {$channel_0_height >= $channel_0 - 1e-6}] [format "channel 0 %.1f um (at least %.0f)" $channel_0_height $channel_0]
    check [expr {$channel_1_height >= $channel_1 - 1e-6}] [format "channel 1 %.1f um (at least %.0f)" $channel_1_height $channel_1]
    set gaps {}
    foreach below $row_2_bottoms above $row_3_tops {
        lappend gaps [expr {$below - $above}]
    }
    check [expr {[tcl::mathfunc::min {*}$gaps] >= $back_gap - 1e-6}] \
        [format "back-to-back gap %s um (at least %.0f)" [join [lmap gap $gaps {format %.1f $gap}] /] $back_gap]
    check [expr {$row_4_bottom >= [lindex $keepout 3]}] [format "row 4 at %.1f um clears the notch" $row_4_bottom]

    set west_edge 0.0
    set east_edge $die_x1
    dict for {wrapper span} [dict get $columns west] {
        set west_edge [expr {max($west_edge, [lindex $span 1])}]
    }
    dict for {wrapper span} [dict get $columns east] {
        set east_edge [expr {min($east_edge, [lindex $span 0])}]
    }
    set corridor [expr {$east_edge - $west_edge}]
    check [expr {$corridor >= [lindex $corridor_range 0] && $corridor <= [lindex $corridor_range 1]}] \
        [format "corridor %.1f um (%.0f to %.0f)" $corridor {*}$corridor_range]
}

# UTILIZATION
set utilization_text [format "utilization %.1f%% of the notched core (%.0f um2: cells %.0f, macros %.0f), target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $notched_core $cell_area $macro_area \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {$stage eq "placement"} {
    check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $utilization_text floorplan_utilization
} else {
    puts "NOTE  $utilization_text, not judged: the target applies at placement"
}

# MANUFACTURING GRID
# Supply straps and pins that stop at a keep-out inherit its coordinates, so
# they are held to the 5 nm grid here, ahead of the DRC deck.
set grid [expr {round(0.005 * $dbu)}]
set offgrid {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            foreach value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                if {$value % $grid != 0} {
                    lappend offgrid "[$net getName] [[$shape getTechLayer] getName] [um [$shape yMax]]"
                    break
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            foreach value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                if {$value % $grid != 0} {
                    lappend offgrid "pin [$bterm getName]"
                    break
                }
            }
        }
    }
}
check [expr {[llength $offgrid] == 0}] "[llength $offgrid] supply or pin shapes off the 5 nm grid[details $offgrid]"

# PINS
# The sides come from the port table of the interface notes.
set interface [open $project_dir/doc/interface.rst]
set text [read $interface]
close $interface
set sides [dict create]
foreach {match port side} [regexp -all -inline {\* - (\w+)\n\s+- \w+\n\s+- \w+\n\s+- [\w-]+\n\s+- (\w+)\n} $text] {
    if {$port ne "port"} {
        dict set sides $port $side
    }
}

proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return {}
    }
    set shapes [[lindex $pins 0] getBoxes]
    if {[llength $shapes] != 1} {
        return {}
    }
    return [list [box [lindex $shapes 0]] [[[lindex $shapes 0] getTechLayer] getName]]
}

set wrong_side {}
set wrong_layer {}
set positions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set port [regsub {\[\d+\]$} $name ""]
    lassign [pin_box $bterm] shape layer
    if {$shape eq ""} {
        lappend wrong_side "$name unplaced"
        continue
    }
    lassign $shape x0 y0 x1 y1
    dict set positions $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $layer]
    if {$layer ni $signal_layers} {
        lappend wrong_layer "$name on $layer"
    }
    set side [expr {[dict exists $sides $port] ? [dict get $sides $port] : "none"}]
    set ok [switch $side {
        south {expr {$y0 <= $die_y0 + 1e-6}}
        north {expr {$y1 >= $die_y1 - 1e-6}}
        west {expr {$x0 <= $die_x0 + 1e-6}}
        east {expr {$x1 >= $die_x1 - 1e-6}}
        default {expr 0}
    }]
    if {!$ok} {
        lappend wrong_side "$name not on $side"
    }
}
check [expr {[llength $wrong_side] == 0}] "every port on its side of the interface notes[details $wrong_side]"
check [expr {[llength $wrong_layer] == 0}] "every signal pin on Metal1 to $top_signal_layer[details $wrong_layer]"

# LLR pins next to the notch, east of every other south pin
set llr_west $die_x1
set llr_east 0.0
set other_east 0.0
dict for {name position} $positions {
    set port [regsub {\[\d+\]$} $name ""]
    if {![dict exists $sides $port] || [dict get $sides $port] ne "south"} {
        continue
    }
    set x [lindex $position 0]
    if {[string match llr_* $name]} {
        set llr_west [expr {min($llr_west, $x)}]
        set llr_east [expr {max($llr_east, $x)}]
    } else {
        set other_east [expr {max($other_east, $x)}]
    }
}
check [expr {$llr_west > $other_east && $llr_east < [lindex $keepout 0] && [lindex $notch 0] - $llr_west <= $llr_reach}] \
    [format "LLR pins from %.1f to %.1f um, within %.0f um of the notch at %.0f" $llr_west $llr_east $llr_reach [lindex $notch 0]]

if {[info exists corridor]} {
    set outside {}
    dict for {name position} $positions {
        set port [regsub {\[\d+\]$} $name ""]
        if {[dict exists $sides $port] && [dict get $sides $port] eq "north"} {
            set x [lindex $position 0]
            if {$x < $west_edge || $x > $east_edge} {
                lappend outside $name
            }
        }
    }
    check [expr {[llength $outside] == 0}] "north pins above the corridor[details $outside]"

    set ring_faults {}
    dict for {name position} $positions {
        if {![string match ring_in_* $name]} {
            continue
        }
        set partner [string map {ring_in_ ring_out_} $name]
        if {![dict exists $positions $partner]} {
            lappend ring_faults "$partner missing"
            continue
        }
        set y [lindex $position 1]
        if {abs($y - [lindex [dict get $positions $partner] 1]) > 1e-6
            || [lindex $position 2] ne [lindex [dict get $positions $partner] 2]} {
            lappend ring_faults "$name/$partner offset"
        }
        if {$y < $row_4_top || $y > $row_3_bottom} {
            lappend ring_faults "$name outside channel 1"
        }
    }
    check [expr {[llength $ring_faults] == 0}] \
        "ring_in/ring_out at equal offsets within channel 1[details $ring_faults]"
}

# ROUTING LAYERS
set top_layer [$tech findLayer $top_signal_layer]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                lappend high "grid [$net getName] on TopMetal2"
            }
        }
    }
}
set max_level [$block getMaxRoutingLayer]
check [expr {[llength $high] == 0 && ($max_level <= 0 || $max_level <= [$top_layer getRoutingLevel])}] \
    "signal routing up to $top_signal_layer (block limit [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : {unset}}])[details $high]"

set settings {}
foreach script [glob $project_dir/flow/*.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> upper]} {
            set layer [$tech findLayer $upper]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend settings "[file tail $script]: $upper"
            }
        }
    }
    close $file
}
check [expr {[llength $settings] == 0}] "flow scripts route signals up to $top_signal_layer[details $settings]"

# SCAN CHAINS
# A chain runs from scan_in[i] through SCD and Q pins to scan_out[i]. Buffers
# from port buffering and repair, and hold repair's delay cells, are passed
# through.
proc chain_loads {net} {
    set scan_inputs {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list $scan_inputs $ports]
}

set stitched 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        set stitched 1
        break
    }
}
if {$stitched} {
    set chains 0
    set lengths {}
    for {set index 0} {$index <= $core_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set ended 0
        set visited [dict create]
        while {$net ne "NULL"} {
            lassign [chain_loads $net] scan_inputs ports
            if {"scan_out\[$index\]" in $ports} {
                set ended [expr {[llength $scan_inputs] == 0}]
                break
            }
            if {[llength $scan_inputs] != 1} {
                break
            }
            set flop [[lindex $scan_inputs 0] getInst]
            if {[dict exists $visited [$flop getName]]} {
                break
            }
            dict set visited [$flop getName] 1
            incr length
            set net [[$flop findITerm Q] getNet]
        }
        lappend lengths $length
        if {$ended} {
            incr chains
        }
    }
    check [expr {$chains == $core_chains + 1}] "$chains scan chains traced from scan_in to scan_out (lengths [join $lengths {, }])"
} else {
    check 0 "scan chains stitched"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: passed for $database"
exit 0
