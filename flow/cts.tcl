source [file join [file dirname [info script]] setup.tcl]

read_stage 3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

proc master {name} {
    return [[ord::get_db] findMaster $name]
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# CLOCK ENTRY
# Each clock port drives one buffer right at its pin on the south edge, so
# the tree starts in the corridor and the port sees a single small load.
foreach port {core_clk ring_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set entry [odb::dbInst_create $block [master sg13g2_buf_16] clkbuf_${port}_entry]
    set entry_net [clock_net ${port}_entry]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $entry_net
    }
    [$entry findITerm A] connect $net
    [$entry findITerm X] connect $entry_net
    lassign [$bterm getFirstPinLocation] found x y
    place_at $entry $x [expr {$y + 20 * $dbu}]
}

# REGIONS
# The macro rows cut the core into horizontal channels, joined only by the
# corridor between the west and east columns. The core clock runs up the
# corridor to a root for each half of each channel, so that no branch of the
# tree crosses a macro row and no channel tree grows deeper than it must.
set core [$block getCoreArea]
set spans {}
set west_edge 0
set east_edge [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box yMin] [$box yMax]]
        if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
    }
}
set corridor_x [expr {($west_edge + $east_edge) / 2}]

set rows {}
foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $rows] > 0 && $low <= [lindex $rows end 1] + 60 * $dbu} {
        lset rows end 1 [expr {max([lindex $rows end 1], $high)}]
    } else {
        lappend rows $span
    }
}
set channels {}
set bottom [$core yMin]
foreach row [concat $rows [list [list [$core yMax] [$core yMax]]]] {
    if {[lindex $row 0] - $bottom > 50 * $dbu} {
        lappend channels [list $bottom [lindex $row 0]]
    }
    set bottom [lindex $row 1]
}

proc channel_of {y} {
    global channels
    set best 0
    set best_distance Inf
    set index 0
    foreach channel $channels {
        lassign $channel low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc region_of {x y} {
    global corridor_x
    return [list [channel_of $y] [expr {$x < $corridor_x ? "west" : "east"}]]
}

set core_entry [$block findNet core_clk_entry]
set sinks [dict create]
foreach iterm [$core_entry getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend sinks [region_of $x $y] $iterm
    }
}
set region_nets [dict create]
foreach region [lsort -dictionary [dict keys $sinks]] {
    lassign $region index side
    lassign [lindex $channels $index] low high
    set name core_clk_channel_${index}_$side
    set root [odb::dbInst_create $block [master sg13g2_buf_16] clkbuf_$name]
    set net [clock_net $name]
    foreach iterm [dict get $sinks $region] {
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm A] connect $core_entry
    [$root findITerm X] connect $net
    place_at $root [expr {$corridor_x + ($side eq "west" ? -10 : 10) * $dbu}] [expr {($low + $high) / 2}]
    dict set region_nets $region $net
    puts [format "cts: channel %d %s, y %.0f to %.0f um, %d sinks" $index $side \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [llength [dict get $sinks $region]]]
}

# SRAM BRANCHES
# Every SRAM gets a branch of its own for the registers that feed its inputs
# or take its outputs, rooted at their middle, so that its clock pins can
# join one of its leaves after the tree. Synthesis shares some input
# registers between two SRAMs: such a register joins the branch of the SRAM
# in its own channel.
proc through_buffers {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc feeding_flops {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || $depth > 8} {
            continue
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        } elseif {[through_buffers $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
            lappend flops {*}[feeding_flops [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
    }
    return $flops
}

proc fed_flops {net depth} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $depth > 8} {
            continue
        }
        if {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        } elseif {[through_buffers $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[fed_flops [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $flops
}

set sram_pins [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {^(.*)[./]u_macro$} [$inst getName] -> wrapper
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            dict lappend sram_pins $wrapper $iterm
            $iterm disconnect
        } elseif {[$iterm isInputSignal]} {
            foreach flop [feeding_flops $net 0] {
                dict lappend candidates [$flop getName] $wrapper
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach flop [fed_flops $net 0] {
                dict lappend candidates [$flop getName] $wrapper
            }
        }
    }
}

# Gated registers keep their gate.
set ungated [lmap net [dict values $region_nets] {$net getName}]
set members [dict create]
dict for {name wrappers} $candidates {
    set flop [$block findInst $name]
    if {[[[$flop findITerm CLK] getNet] getName] ni $ungated} {
        continue
    }
    lassign [$flop getLocation] x y
    set best ""
    set best_distance Inf
    foreach wrapper [lsort -unique $wrappers] {
        lassign [[lindex [dict get $sram_pins $wrapper] 0] getAvgXY] found pin_x pin_y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {[channel_of $y] == [channel_of $pin_y] && $distance < $best_distance} {
            set best $wrapper
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict lappend members $best $flop
    } else {
        puts "cts: $name stays on its channel tree, far from [lsort -unique $wrappers]"
    }
}

foreach wrapper [lsort [dict keys $sram_pins]] {
    set root [odb::dbInst_create $block [master sg13g2_buf_8] clkbuf_$wrapper]
    set branch [clock_net clknet_$wrapper]
    [$root findITerm X] connect $branch
    set sum_x 0.0
    set sum_y 0.0
    set flops [dict get $members $wrapper]
    foreach flop $flops {
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect $branch
        lassign [$flop getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    [$root findITerm A] connect [dict get $region_nets [region_of $x $y]]
    place_at $root $x $y
    puts "cts: $wrapper branch with [llength $flops] registers"
}
detailed_placement

# TREE
# IHP's fanout limit of 8 binds the clock too, so clusters hold at most 8
# sinks. A leaf that is full when the SRAM clock pins come gets a twin.
set_dont_use $dont_use_cells
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 150 \
    -distance_between_buffers 200 \
    -repair_clock_nets

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# An odb handle names the object's address, which moves from run to run, so
# lists keyed by handles are put in order of database id to repeat exactly.
proc by_id {entries} {
    set keyed [lmap entry $entries {list [[lindex $entry 0] getId] {*}$entry}]
    return [lmap entry [lsort -integer -unique -index 0 $keyed] {lrange $entry 1 end}]
}

proc fanout_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# LEAVES BACK TO THEIR SINKS
# The tree builder can put a leaf buffer of the south region inside a macro
# of row 4, and legalization then moves it into channel 1, so its wire runs
# round the macro through the corridor, up to 270 um from its sinks. A leaf
# more than 100 um from the middle of its sinks goes back there.
set leaf_distance 100
set moved 0
foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        continue
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [pin_location [$inst findITerm X]] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $leaf_distance * $dbu} {
        place_at $inst $x $y
        incr moved
    }
}
detailed_placement
puts "cts: $moved leaf buffers moved back to their sinks"

# FANOUT SPLIT
# The tree builder can leave a gated clock or a region root with more loads
# than the fanout limit of 8. Such a net gets one level more: its loads are
# taken in groups of 8, in order of position, and each group gets a buffer
# at its middle, so every load sees the same extra stage.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [pin_location $iterm] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
        set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load iterm x y
            lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
            -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
            -buffer_name clkbuf_split -net_name clknet_split
        incr split
    }
}
detailed_placement
puts "cts: $split buffers split clock nets over the fanout limit"

# TRUNK
# The entry buffer drives the corridor trunk alone. Repeaters every 400 um
# shorten its slope, and they delay every core sink alike.
set trunk $core_entry
while {1} {
    set loads {}
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        break
    }
    lassign [pin_location [driver_of $trunk]] x0 y0
    lassign [pin_location [lindex $loads 0]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length < 500 * $dbu} {
        break
    }
    set step [expr {min(400.0 * $dbu / $length, 0.5)}]
    insert_buffer -net [get_nets [$trunk getName]] -buffer_cell sg13g2_buf_16 \
        -location [list [expr {($x0 + $step * ($x1 - $x0)) / $dbu}] [expr {($y0 + $step * ($y1 - $y0)) / $dbu}]] \
        -buffer_name clkbuf_core_clk_trunk -net_name core_clk_trunk
    set trunk [[lindex $loads 0] getNet]
}

# SRAM CLOCK PINS
foreach wrapper [lsort [dict keys $sram_pins]] {
    set pins [dict get $sram_pins $wrapper]
    lassign [pin_location [lindex $pins 0]] pin_x pin_y

    # leaves of the branch, nearest driver first
    set leaves {}
    foreach flop [dict get $members $wrapper] {
        set net [[$flop findITerm CLK] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_location $driver] x y
        lappend leaves [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set leaves [lsort -integer -index 1 [by_id $leaves]]

    set hung 0
    foreach leaf $leaves {
        lassign $leaf net distance
        if {[fanout_of $net] + [llength $pins] <= $max_fanout} {
            foreach iterm $pins {
                $iterm connect $net
            }
            puts [format "cts: %s clock pins on %s, driver %.0f um away" $wrapper [$net getName] \
                [expr {$distance / double($dbu)}]]
            set hung 1
            break
        }

        # A full leaf gets a twin driver beside the macro, when its parent net
        # has room.
        set driver_inst [[driver_of $net] getInst]
        set parent [[$driver_inst findITerm A] getNet]
        if {$parent eq "NULL" || [fanout_of $parent] + 1 > $max_fanout} {
            continue
        }
        set twin [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_${wrapper}_macro]
        set twin_net [clock_net clknet_${wrapper}_macro]
        [$twin findITerm A] connect $parent
        [$twin findITerm X] connect $twin_net
        foreach iterm $pins {
            $iterm connect $twin_net
        }
        place_at $twin $pin_x $pin_y
        puts "cts: $wrapper clock pins on a twin of [$driver_inst getName]"
        set hung 1
        break
    }
    if {!$hung} {
        error "cts: no leaf of $wrapper has room for its SRAM clock pins"
    }
}
global_connect

# BRANCH BALANCE
# The leaves of one branch can end up to 0.2 ns apart, and an SRAM whose
# registers are shared sees the branch of its partner too. SRAMs that share
# registers are balanced as one group: each early leaf that clocks the
# group's SRAMs or wrapper registers gets a buffer after its driver, until
# all of them lie within leaf_window of the latest. On a channel leaf only
# the group's own pins move behind the buffer, so other registers keep their
# arrival.
set leaf_window 0.09
set group_of [dict create]
foreach wrapper [dict keys $sram_pins] {
    dict set group_of $wrapper $wrapper
}
proc group_root {wrapper} {
    global group_of
    while {[dict get $group_of $wrapper] ne $wrapper} {
        set wrapper [dict get $group_of $wrapper]
    }
    return $wrapper
}
dict for {wrapper flops} $members {
    foreach flop $flops {
        if {[regexp {^(u_bank_k\d_j\d|u_llr_j\d)\.} [$flop getName] -> named] && $named ne $wrapper
            && [dict exists $group_of $named]} {
            dict set group_of [group_root $named] [group_root $wrapper]
        }
    }
}
set groups [dict create]
foreach wrapper [lsort [dict keys $sram_pins]] {
    dict lappend groups [group_root $wrapper] $wrapper
}

proc sta_net {net} {
    return [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}

set_propagated_clock [all_clocks]
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    dict for {root wrappers} $groups {
        # related instances and the leaves that clock them
        set related [dict create]
        set nets {}
        foreach wrapper $wrappers {
            set insts [lmap iterm [dict get $sram_pins $wrapper] {$iterm getInst}]
            lappend insts {*}[dict get $members $wrapper]
            foreach inst [$block getInsts] {
                if {[string match "$wrapper.*" [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
                    lappend insts $inst
                }
            }
            foreach inst $insts {
                dict set related [$inst getName] 1
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                    }
                }
            }
        }
        set leaves {}
        foreach net [lmap leaf [by_id [lmap net $nets {list $net}]] {lindex $leaf 0}] {
            set own {}
            set others 0
            foreach pin [get_pins -of_objects [sta_net $net] -filter "direction == input"] {
                if {[dict exists $related [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
                    lappend own $pin
                } else {
                    incr others
                }
            }
            set arrival [tcl::mathfunc::max {*}[lmap pin $own {get_property $pin arrival_max_rise}]]
            lappend leaves [list $net $arrival $own $others]
        }
        set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
        foreach leaf $leaves {
            lassign $leaf net arrival own others
            if {$arrival >= $latest - $leaf_window} {
                continue
            }
            lassign [pin_location [driver_of $net]] x y
            set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            if {$others == 0} {
                insert_buffer -net [sta_net $net] -buffer_cell sg13g2_buf_8 -location $location \
                    -buffer_name clkbuf_${root}_delay -net_name clknet_${root}_delay
            } else {
                insert_buffer -load_pins $own -buffer_cell sg13g2_buf_8 -location $location \
                    -buffer_name clkbuf_${root}_delay -net_name clknet_${root}_delay
            }
            incr inserted
        }
    }
    puts "cts: branch balance round $round, $inserted buffers"
    if {$inserted == 0} {
        break
    }
}

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are repaired together. The setup margin covers the loss seen
# at global route, and the hold margin the step to extracted parasitics.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/4_cts_setup_slow.rpt
report_checks -path_delay max -scenes fast -digits 3 > $report_dir/4_cts_setup_fast.rpt
report_checks -path_delay min -scenes slow -digits 3 > $report_dir/4_cts_hold_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $report_dir/4_cts_hold_fast.rpt

set summary [open $report_dir/4_cts_timing.rpt w]
foreach scene {slow fast} {
    puts $summary [format "%-4s  setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $summary
puts [read [open $report_dir/4_cts_timing.rpt]]
report_design_area

write_stage 4_cts.odb
