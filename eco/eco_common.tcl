source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]
package require json

set prefix $::env(ECO_PREFIX)
set ::clock_tree_built 1

set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# NAMES AND PLACES
# The netlists name instances without the database's escapes.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc netlist_name {name} {
    return [string map {\\ {}} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_new {inst} {
    global new_names
    return [dict exists $new_names [$inst getName]]
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# Nets that carry the same signal as NET behind non-inverting buffers, NET
# first. Delay cells are left out, since they sit on hold paths, and so are
# the nets of output ports, whose load the block's models fix.
proc buffered_nets {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && ![is_new $inst]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
                    lappend found [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# New instances are recorded with their names in a file, so that each later
# session knows them.
proc record_new {names} {
    global build_dir new_names
    set file [open $build_dir/eco_new_cells.txt a]
    foreach name $names {
        puts $file $name
        dict set new_names $name 1
    }
    close $file
}

proc read_new {} {
    global build_dir new_names
    set new_names [dict create]
    set file [open $build_dir/eco_new_cells.txt]
    foreach name [split [string trim [read $file]] "\n"] {
        dict set new_names $name 1
    }
    close $file
}

# Every net whose pins change is written to a file, and its wire is removed
# before routing.
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

proc record_touched {} {
    global build_dir touched
    set file [open $build_dir/eco_touched_nets.txt a]
    foreach name [dict keys $touched] {
        puts $file $name
    }
    close $file
    set touched [dict create]
}

# FILL AND HOLDING
# Fill is taken out before new cells are legalized and put back, under its
# own name, wherever no new cell stands. Every start cell is held in place.
proc take_out_fill {} {
    global fill_cells
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

proc put_back_fill {fill} {
    global fill_cells prefix
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [[$inst getMaster] getName] ni $fill_cells && ![$inst isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set widths {}
    foreach master $fill_cells {
        lappend widths [list [[$db findMaster $master] getWidth] $master]
    }
    set widths [lsort -integer -decreasing -index 0 $widths]

    # Gap fill is numbered on from the highest number taken out, so that a
    # second round gives no name twice.
    set serial 0
    foreach entry $fill {
        if {[regexp "^${prefix}FILL_(\\d+)\$" [lindex $entry 0] -> number] && $number > $serial} {
            set serial $number
        }
    }
    set restored 0
    set added 0
    foreach entry $fill {
        lassign $entry name master location orient
        lassign $location x0 y
        set x1 [expr {$x0 + [[$db findMaster $master] getWidth]}]
        set free [list [list $x0 $x1]]
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span left right
                set next {}
                foreach interval $free {
                    lassign $interval a b
                    if {$right <= $a || $left >= $b} {
                        lappend next $interval
                        continue
                    }
                    if {$left > $a} {
                        lappend next [list $a $left]
                    }
                    if {$right < $b} {
                        lappend next [list $right $b]
                    }
                }
                set free $next
            }
        }
        if {$free eq [list [list $x0 $x1]]} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            $inst setOrient $orient
            $inst setLocation $x0 $y
            $inst setPlacementStatus PLACED
            incr restored
            continue
        }
        # The part of a fill cell that a new cell leaves free gets fill of
        # its own.
        foreach interval $free {
            lassign $interval a b
            while {$a < $b} {
                foreach option $widths {
                    lassign $option width filler
                    if {$a + $width <= $b} {
                        break
                    }
                }
                if {$a + $width > $b} {
                    error "eco: a gap of [expr {$b - $a}] database units is narrower than any fill cell"
                }
                incr added
                incr serial
                set inst [odb::dbInst_create $block [$db findMaster $filler] ${prefix}FILL_$serial]
                $inst setOrient $orient
                $inst setLocation $a $y
                $inst setPlacementStatus PLACED
                incr a $width
            }
        }
    }
    puts "eco: [llength $fill] fill cells taken out, $restored put back, $added new ones in the gaps"
}

proc hold_start_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_new $inst]} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus FIRM
        }
    }
    return $held
}

proc release_start_cells {held} {
    foreach entry $held {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
}

set db [ord::get_db]
set touched [dict create]
