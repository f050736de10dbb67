set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set band_height 20.0

# FLOPS BY DOMAIN
set domain [dict create]
foreach clock {core_clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} {
            error "scan_stitch: $name is clocked by two clocks"
        }
        dict set domain $name $clock
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "scan_stitch: $name has no clock"
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        error "scan_stitch: $name is stitched already"
    }
    lappend flops $inst
}

# SHIFT PAIRS
# A flop whose output feeds nothing but the D pin of one flop of its domain
# is followed by that flop in the chain. Synchronizer stages stay together,
# so no chain ends on a first stage and no first stage gets an extra load.
set successor [dict create]
set predecessor [dict create]
foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    set next_name [$next getName]
    if {[[$load getMTerm] getName] ne "D" || [$next findITerm SCD] eq "NULL"
        || ![dict exists $domain $next_name]
        || [dict get $domain $next_name] ne [dict get $domain [$inst getName]]
        || [dict exists $predecessor $next_name] || $next eq $inst} {
        continue
    }
    dict set successor [$inst getName] $next
    dict set predecessor $next_name $inst
}

# Each unit is a run of paired flops, placed at its first flop.
set units {}
set visited [dict create]
proc walk_unit {head} {
    upvar successor successor visited visited
    set members {}
    set inst $head
    while {$inst ne "" && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        lappend members $inst
        set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
    }
    return $members
}
foreach inst $flops {
    if {![dict exists $predecessor [$inst getName]]} {
        lappend units [walk_unit $inst]
    }
}
# Flops on a closed shift loop have no head; the loop is opened anywhere.
foreach inst $flops {
    if {![dict exists $visited [$inst getName]]} {
        lappend units [walk_unit $inst]
    }
}

# ORDER
# A chain climbs the west half of its stripe and comes back down the east
# half, so both ends are near the scan pins on the south edge. Within a half
# it snakes through bands of band_height.
proc unit_location {unit} {
    global dbu
    lassign [[lindex $unit 0] getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc snake {units upward} {
    global band_height
    set keyed {}
    foreach unit $units {
        lassign [unit_location $unit] x y
        set band [expr {int(floor($y / $band_height))}]
        if {!$upward} {
            set band [expr {-$band}]
        }
        set sweep [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $sweep $y $unit]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 -real $keyed]]] {lindex $entry 3}]
}

# A chain must not end on a flop that samples the other domain, such as the
# first stage of a synchronizer. Buffers on the way back are passed through.
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        set name [$driver getName]
        return [expr {[dict exists $domain $name] && [dict get $domain $name] ne [dict get $domain [$inst getName]]}]
    }
    return 0
}

proc close_chain {units} {
    for {set k [expr {[llength $units] - 1}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $units $k end]]} {
            return [concat [lreplace $units $k $k] [list [lindex $units $k]]]
        }
    }
    error "scan_stitch: every flop of a chain samples the other domain"
}

proc order_chain {units} {
    set by_x [lsort -real -index 0 [lmap unit $units {list [lindex [unit_location $unit] 0] $unit}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    return [concat {*}[close_chain [concat [snake $west 1] [snake $east 0]]]]
}

proc unit_size {units} {
    set size 0
    foreach unit $units {
        incr size [llength $unit]
    }
    return $size
}

# Core units are cut into stripes of equal flop count, west to east.
set core_units {}
set ring_units {}
foreach unit $units {
    if {[dict get $domain [[lindex $unit 0] getName]] eq "core_clk"} {
        lappend core_units $unit
    } else {
        lappend ring_units $unit
    }
}
set core_units [lmap entry [lsort -real -index 0 [lmap unit $core_units {list [lindex [unit_location $unit] 0] $unit}]] {lindex $entry 1}]
set core_total [unit_size $core_units]

set chains {}
set stripe {}
set taken 0
foreach unit $core_units {
    lappend stripe $unit
    incr taken [llength $unit]
    if {$taken * $core_chains >= $core_total * ([llength $chains] + 1) && [llength $chains] < $core_chains - 1} {
        lappend chains [order_chain $stripe]
        set stripe {}
    }
}
lappend chains [order_chain $stripe]
lappend chains [order_chain $ring_units]

# CONNECT
proc output_net {inst} {
    global block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

set scan_en [$block findNet scan_en]
set report {}
set index 0
foreach chain $chains {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous $scan_in
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL"} {
            $enable connect $scan_en
        }
        set previous [output_net $inst]
    }

    # The RTL drives scan_out low. Its tie cell goes and the port moves to the
    # last flop's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old_net ne "NULL" && $old_net ne $previous} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }

    lappend report "chain $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    lappend report {*}[lmap inst $chain {$inst getName}]
    puts "scan_stitch: chain $index, [llength $chain] flops"
    incr index
}

set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file [join $report "\n"]
close $chain_file
