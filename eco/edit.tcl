# Functional ECO on a routed database, first session: eco_0_start.odb to
# eco_1_cones.odb, eco_2_scan.odb, eco_3_clock.odb, eco_4_place.odb and the
# routed eco_5_route.odb.
source [file join [file dirname [info script]] eco_common.tcl]

read_stage eco_0_start.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file delete -force $build_dir/eco_new_cells.txt $build_dir/eco_touched_nets.txt $report_dir/eco_may_remove.txt
set new_names [dict create]

# The incremental router follows every change below, to the route.
global_route -start_incremental

# CONES
# The start's instances go to eco/cone_patch.py, which compares the
# netlists and gives the cells to add and the pins to connect.
set start_names [dict create]
set cells_file [open $build_dir/eco_start_cells.txt w]
foreach inst [$block getInsts] {
    puts $cells_file "[netlist_name [$inst getName]] [[$inst getMaster] getName]"
    dict set start_names [$inst getName] 1
}
close $cells_file

set liberty [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 [lmap sram $srams {file join $sram_dir lib ${sram}_typ_1p20V_25C.lib}]]
exec python3 $project_dir/eco/cone_patch.py \
    --old $::env(ECO_START_NETLIST) --new $build_dir/1_synth.v \
    --old-generic $build_dir/eco_start_generic.v --new-generic $build_dir/eco_generic.v \
    --database-cells $build_dir/eco_start_cells.txt --liberty {*}$liberty \
    --start-final $::env(ECO_START_FINAL) --may-remove $report_dir/eco_may_remove.txt \
    --prefix ${prefix} --output $build_dir/eco_patch.json >@ stdout
set patch_file [open $build_dir/eco_patch.json]
set patch [json::json2dict [read $patch_file]]
close $patch_file

set may_remove [dict create]
set may_remove_file [open $report_dir/eco_may_remove.txt]
foreach line [split [read $may_remove_file] "\n"] {
    if {[string trim $line] ne ""} {
        dict set may_remove [lindex [split [string trim $line]] 0] 1
    }
}
close $may_remove_file

# New cells are placed at once, at the core's centre, since the
# incremental router follows only placed pins. They get their own places
# below.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
proc create_cell {master name} {
    global block db centre
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    return $inst
}

# New registers take the scan twin of their synthesized flop.
set created {}
foreach register [dict get $patch new_registers] {
    set master [regsub {^sg13g2_df} [dict get $register master] sg13g2_sdf]
    if {[$db findMaster $master] eq "NULL"} {
        error "eco: no scan flop $master for [dict get $register name]"
    }
    create_cell $master [db_name [dict get $register name]]
    lappend created [db_name [dict get $register name]]
}
foreach cell [dict get $patch cells] {
    create_cell [dict get $cell master] [dict get $cell name]
    lappend created [dict get $cell name]
}
record_new $created

# Output nets of the new cells
foreach name $created {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
            $iterm connect $net
        }
    }
}

# A constant gets a tie cell of its own at each pin.
set tie_count 0
proc reference_net {reference} {
    global block db prefix tie_count centre
    switch [lindex $reference 0] {
        pin {
            set iterm [[find_inst [lindex $reference 1]] findITerm [lindex $reference 2]]
            if {$iterm eq "NULL"} {
                error "eco: no pin $reference"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no port net for $reference"
            }
            return [$bterm getNet]
        }
        const {
            incr tie_count
            set master [expr {[lindex $reference 1] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {[lindex $reference 1] eq "1" ? "L_HI" : "L_LO"}]
            set name ${prefix}tie_$tie_count
            set tie [create_cell $master $name]
            record_new [list $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin] connect $net
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

# Pins of the copied cones
set old_nets {}
set connections 0
foreach cell [dict get $patch cells] {
    set inst [find_inst [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
        incr connections
    }
}
foreach connection [dict get $patch connections] {
    set inst [find_inst [dict get $connection inst]]
    set iterm [$inst findITerm [dict get $connection pin]]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old_net
        touch $old_net
    }
    set net [reference_net [dict get $connection ref]]
    $iterm connect $net
    touch $net
    incr connections
}

# Gates that drive nothing any more are removed, back through their
# inputs. Registers, macros and clock gates stay.
# Nets go by name, since one can be reached twice and destroyed between.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [load_pins $net]] > 0 || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
        continue
    }
    set driver [driver_pin $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_new $inst] || [$inst isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                lappend pending [$input_net getName]
                touch $input_net
            }
        }
        lappend removed "[netlist_name [$inst getName]] $master"
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set removed_file [open $report_dir/eco_removed_cells.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file
puts "eco: cones, [llength [dict get $patch new_registers]] registers and [llength [dict get $patch cells]] gates added, $tie_count tie cells, $connections pins connected, [llength $removed] cells removed"

# Every removed start cell must be one that the netlists let go
# (eco_may_remove.txt of cone_patch.py).
set live {}
foreach entry $removed {
    set name [lindex [split $entry] 0]
    if {![dict exists $may_remove $name]} {
        lappend live $name
    }
}
if {[llength $live] > 0} {
    error "eco: [llength $live] removed start cells are not in eco_may_remove.txt: [join [lrange $live 0 9] {, }]"
}
puts "eco: cones, every removed cell is one of the [dict size $may_remove] that may leave"

# First places, at the mean of each new cell's connected pins. Nets of
# more than 16 pins are left out, and the cells connected only to each
# other settle over a few rounds.
proc pin_location {iterm} {
    return [inst_centre [$iterm getInst]]
}
# A new flop behind a clock gate starts among the flops of that gate,
# where its tree has leaves.
set located [dict create]
set fixed [dict create]
foreach register [dict get $patch new_registers] {
    set flop [find_inst [dict get $register name]]
    set root [[$flop findITerm CLK] getNet]
    set driver [driver_pin $root]
    if {$driver eq "NULL" || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach net [buffered_nets $root] {
        foreach iterm [load_pins $net] {
            set sink [$iterm getInst]
            if {![is_new $sink] && ![is_buffer $sink]} {
                lassign [inst_centre $sink] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] > 0} {
        $flop setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        dict set located [$flop getName] 1
        dict set fixed [$flop getName] 1
    }
}
for {set round 0} {$round < 6} {incr round} {
    foreach name [dict keys $new_names] {
        if {[dict exists $fixed $name]} {
            continue
        }
        set inst [find_inst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([is_new $other_inst] && ![dict exists $located [$other_inst getName]])} {
                    continue
                }
                lassign [pin_location $other] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set located $name 1
        }
    }
}
foreach name [dict keys $new_names] {
    if {![dict exists $located $name]} {
        error "eco: $name has no connected pin to be placed by"
    }
}
record_touched
write_stage eco_1_cones.odb

# A session that tries only the cones and their removals, as a test does,
# ends here (ECO_EDIT_LAST=cones), since the route after it takes far longer.
if {[info exists ::env(ECO_EDIT_LAST)] && $::env(ECO_EDIT_LAST) eq "cones"} {
    exit
}

# SCAN
# Each new flop goes into the chain of its own clock, ahead of the
# nearest flop of that clock. A flop whose scan input is its own D (a
# shift pair of the stitch step, such as a synchronizer stage) is not
# taken, so that no first stage gets a second load.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_pin $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set stitch_file [open $::env(ECO_START_CHAINS)]
set chains {}
set chain_heads {}
foreach line [split [read $stitch_file] "\n"] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        lappend chains {}
        continue
    }
    if {[string trim $line] ne ""} {
        lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
}
close $stitch_file

set scan_en [[$block findBTerm scan_en] getNet]
set chain_clock {}
foreach chain $chains {
    lappend chain_clock [clock_port [[$block findInst [lindex $chain 0]] findITerm CLK]]
}
set stitched 0
foreach register [dict get $patch new_registers] {
    set flop [find_inst [dict get $register name]]
    set clock [clock_port [$flop findITerm CLK]]
    set here [inst_centre $flop]
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[lindex $chain_clock $index] ne $clock} {
            continue
        }
        set position 0
        foreach name [lindex $chains $index] {
            set inst [$block findInst $name]
            set scan_in [[$inst findITerm SCD] getNet]
            if {$scan_in ne [[$inst findITerm D] getNet] || [is_new $inst]} {
                set gap [distance $here [inst_centre $inst]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $index $position $inst]
                }
            }
            incr position
        }
    }
    if {$best eq ""} {
        error "eco: no chain of clock $clock for [$flop getName]"
    }
    lassign $best gap index position next
    set scan_in [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect $scan_en
    touch $scan_in
    touch [[$flop findITerm Q] getNet]
    touch $scan_en
    lset chains $index [linsert [lindex $chains $index] $position [$flop getName]]
    puts [format "eco: scan, %s into chain %d ahead of %s, %.1f um" [$flop getName] $index [$next getName] [micron $gap]]
    incr stitched
}

# The stitch report of the start, with the new flops, for the chain
# description of make views.
set report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    puts $report "chain $index [llength $chain] [lindex $chain 0] [lindex $chain end]"
    puts $report [join $chain "\n"]
    incr index
}
close $report
puts "eco: scan, $stitched flops stitched"
record_touched
write_stage eco_2_scan.odb

# CLOCK
# A new flop joins an existing leaf of its root's tree that has fewer
# than eight sinks and whose driver is within clock_reach. The others get
# new leaf buffers, eight flops at most, each a copy of the nearest leaf
# driver on that driver's own input net, so their insertion delay
# follows the tree's.
set clock_reach 60.0
proc tree_nets {root} {
    set leaves {}
    set parents {}
    foreach net [buffered_nets $root] {
        set sinks 0
        set buffers 0
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {[is_new $inst]} {
                continue
            }
            if {[is_buffer $inst]} {
                incr buffers
            } else {
                incr sinks
            }
        }
        if {$sinks > 0 && [driver_pin $net] ne "NULL"} {
            lappend leaves $net
        }
    }
    return $leaves
}

set roots [dict create]
foreach register [dict get $patch new_registers] {
    set flop [find_inst [dict get $register name]]
    dict lappend roots [[[$flop findITerm CLK] getNet] getName] $flop
}
set clock_buffers 0
dict for {root_name flops} $roots {
    set root [$block findNet $root_name]
    set leaves [tree_nets $root]
    set waiting {}
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        set here [inst_centre $flop]
        set best ""
        foreach leaf $leaves {
            set new_sinks [llength [load_pins $leaf]]
            if {$new_sinks >= 8} {
                continue
            }
            set gap [distance $here [inst_centre [[driver_pin $leaf] getInst]]]
            if {[micron $gap] <= $clock_reach && ($best eq "" || $gap < [lindex $best 0])} {
                set best [list $gap $leaf]
            }
        }
        if {$best eq ""} {
            lappend waiting $flop
            continue
        }
        lassign $best gap leaf
        $pin disconnect
        $pin connect $leaf
        touch $leaf
        puts [format "eco: clock, %s on %s (%d sinks), %.1f um from its driver" [$flop getName] [$leaf getName] \
                  [llength [load_pins $leaf]] [micron $gap]]
    }

    # New leaf buffers for the rest, in groups of eight by location
    set sorted [lmap entry [lsort -real -index 0 [lmap flop $waiting {
        lassign [inst_centre $flop] x y
        list [expr {$y * 4.0 + $x}] $flop}]] {lindex $entry 1}]
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
        set group [lrange $sorted $first [expr {$first + 7}]]
        set xs [lmap flop $group {lindex [inst_centre $flop] 0}]
        set ys [lmap flop $group {lindex [inst_centre $flop] 1}]
        set centre [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        set best ""
        foreach leaf $leaves {
            set driver [[driver_pin $leaf] getInst]
            if {![is_buffer $driver]} {
                continue
            }
            set parent [[$driver findITerm A] getNet]
            if {[llength [load_pins $parent]] >= 8} {
                continue
            }
            set gap [distance $centre [inst_centre $driver]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $driver $parent]
            }
        }
        # Where every branch is full, the buffer hangs one level lower,
        # on the nearest leaf with room.
        if {$best eq ""} {
            foreach leaf $leaves {
                set driver [[driver_pin $leaf] getInst]
                if {[llength [load_pins $leaf]] >= 8 || ![is_buffer $driver]} {
                    continue
                }
                set gap [distance $centre [inst_centre $driver]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $driver $leaf]
                }
            }
        }
        if {$best eq ""} {
            error "eco: no branch with room under $root_name"
        }
        lassign $best gap model parent
        incr clock_buffers
        set name ${prefix}clkbuf_$clock_buffers
        set buffer [create_cell [[$model getMaster] getName] $name]
        $buffer setLocation {*}$centre
        record_new [list $name]
        set leaf [odb::dbNet_create $block ${prefix}clknet_$clock_buffers]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf
        touch $parent
        touch $leaf
        foreach flop $group {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $leaf
        }
        puts [format "eco: clock, %s (%s) on %s beside %s, %d flops, %.1f um from that driver" $name \
                  [[$model getMaster] getName] [$parent getName] [$model getName] [llength $group] [micron $gap]]
    }
    touch $root
}
puts "eco: clock, $clock_buffers leaf buffers added"
record_touched
write_stage eco_3_clock.odb

# FANOUT
# Signals of many loads, such as the resets and scan_en, are taken from the
# nearest net of their buffer tree that has room, never from the tree's root. Pins that find none get
# buffers of their own, eight pins at most, on the nearest net of that tree
# with room for one more load. A net without a tree is left to the repair.
set moved_loads 0
set crowded [dict create]
foreach name [dict keys $new_names] {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
            || ([llength [load_pins $net]] <= 8 && [llength [buffered_nets $net]] == 1)} {
            continue
        }
        set here [inst_centre $inst]
        set best ""
        foreach candidate [lrange [buffered_nets $net] 1 end] {
            if {[llength [load_pins $candidate]] >= 8} {
                continue
            }
            set gap [distance $here [inst_centre [[driver_pin $candidate] getInst]]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $candidate]
            }
        }
        if {$best eq "" && [llength [buffered_nets $net]] > 1} {
            dict lappend crowded [$net getName] $iterm
            continue
        }
        if {$best eq ""} {
            continue
        }
        $iterm disconnect
        $iterm connect [lindex $best 1]
        touch $net
        touch [lindex $best 1]
        incr moved_loads
    }
}

set fanout_buffers 0
dict for {net_name pins} $crowded {
    set root [$block findNet $net_name]
    set sorted [lmap entry [lsort -real -index 0 [lmap iterm $pins {
        lassign [inst_centre [$iterm getInst]] x y
        list [expr {$y * 4.0 + $x}] $iterm}]] {lindex $entry 1}]
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
        set group [lrange $sorted $first [expr {$first + 7}]]
        set xs [lmap iterm $group {lindex [inst_centre [$iterm getInst]] 0}]
        set ys [lmap iterm $group {lindex [inst_centre [$iterm getInst]] 1}]
        set centre [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        set best ""
        foreach candidate [lrange [buffered_nets $root] 1 end] {
            if {[llength [load_pins $candidate]] >= 8} {
                continue
            }
            set gap [distance $centre [inst_centre [[driver_pin $candidate] getInst]]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $candidate]
            }
        }
        if {$best eq ""} {
            puts "eco: fanout, no net of the tree of $net_name has room, [llength $group] pins stay on it"
            continue
        }
        set source [lindex $best 1]
        incr fanout_buffers
        set name ${prefix}fanout_$fanout_buffers
        set buffer [create_cell sg13g2_buf_2 $name]
        $buffer setLocation {*}$centre
        record_new [list $name]
        set output [odb::dbNet_create $block ${prefix}fanout_net_$fanout_buffers]
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        touch $root
        touch $source
        touch $output
    }
}
puts "eco: fanout, $moved_loads pins moved to buffered copies of their net, $fanout_buffers buffers added"

# PLACE
set fill [take_out_fill]
set held [hold_start_cells]
detailed_placement
release_start_cells $held

check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
record_touched
write_stage eco_4_place.odb

# ROUTE
set unrouted 0
set file [open $build_dir/eco_touched_nets.txt]
foreach name [lsort -unique [split [string trim [read $file]] "\n"]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
close $file
puts "eco: route, $unrouted wires removed"
global_route -end_incremental
detailed_route {*}$route_args
lassign [repair_routed_antennas $report_dir/eco_antennas.rpt $route_args] antennas rounds
set violations [drt::detailed_route_num_drvs]

# Diodes of the antenna repair are new cells too. Fill goes back last.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![is_new $inst]} {
        lappend added [$inst getName]
    }
}
record_new $added
put_back_fill $fill
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
global_connect
write_stage eco_5_route.odb
puts "eco: route, router violations $violations, antenna violations $antennas after $rounds rounds"
if {$violations > 0 || $antennas > 0} {
    error "eco: $violations router violations and $antennas antenna violations left"
}
