source [file join [file dirname [info script]] setup.tcl]

read_stage 1_synth.v

# OUTLINE
set die_width 1680.0
set die_height 1540.0
set core_margin 10.0
set notch_x [expr {0.75 * $die_width}]
# A third of the height lies off the 5 nm manufacturing grid, so the notch is
# rounded up onto it. Otherwise every strap that stops at the keep-out ends
# off the grid.
set notch_y [expr {ceil($die_height / 3.0 / 0.005) * 0.005}]

# The core edges are rounded inwards onto the site grid.
set site_width 0.48
set row_height 3.78
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list \
        [expr {ceil($core_margin / $site_width) * $site_width}] \
        [expr {ceil($core_margin / $row_height) * $row_height}] \
        [expr {floor(($die_width - $core_margin) / $site_width) * $site_width}] \
        [expr {floor(($die_height - $core_margin) / $row_height) * $row_height}]]

# The platform's tracks miss the cell grid, so every signal layer gets the
# site pitches instead.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

proc snap_y {y} {
    global core_y0 row_height
    return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

# MACROS
# Rows from north to south. Each entry: wrapper instance, column, orientation.
# R0 has the pins on the south edge, MX on the north edge.
set macro_margin 20.0
set channel_0 195.0
set channel_1 200.0
set back_gap 30.0
set halo 10.0

set macro_rows {
    {{u_bank_k0_j0 west R0} {u_bank_k1_j0 east R0}}
    {{u_bank_k2_j0 west MX} {u_llr_j0 east MX}}
    {{u_bank_k2_j1 west R0} {u_llr_j1 east R0}}
    {{u_bank_k0_j1 west MX} {u_bank_k1_j1 east MX}}
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {(u_bank_k\d_j\d|u_llr_j\d)[./]u_macro$} [$inst getName] -> wrapper]} {
        error "floorplan: unexpected macro [$inst getName]"
    }
    dict set macros $wrapper $inst
}
if {[dict size $macros] != 8} {
    error "floorplan: found [dict size $macros] macros, expected 8"
}

proc macro_size {wrapper} {
    global macros dbu
    set master [[dict get $macros $wrapper] getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# West macros sit on the core margin, east macros end on it with their west
# edges aligned, so the corridor is straight.
set west_x [snap_x [expr {$core_x0 + $macro_margin + $site_width - 1e-6}]]
set east_width 0.0
set west_width 0.0
foreach row $macro_rows {
    foreach entry $row {
        lassign $entry wrapper column
        lassign [macro_size $wrapper] width height
        if {$column eq "east"} {
            set east_width [expr {max($east_width, $width)}]
        } else {
            set west_width [expr {max($west_width, $width)}]
        }
    }
}
set east_x [snap_x [expr {$core_x1 - $macro_margin - $east_width}]]
set corridor [expr {$east_x - $west_x - $west_width}]
if {$corridor < 120.0 || $corridor > 200.0} {
    error "floorplan: corridor of $corridor um out of range"
}

proc put_macro {wrapper column orient y} {
    global macros west_x east_x
    set inst [dict get $macros $wrapper]
    $inst setOrient $orient
    $inst setLocation [to_dbu [expr {$column eq "west" ? $west_x : $east_x}]] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

# Rows are stacked from the north core edge, and every macro is snapped down
# onto the row grid, so each channel is at least its nominal height.
set row_y {}
set row_1_y $core_y1
foreach entry [lindex $macro_rows 0] {
    lassign $entry wrapper column orient
    lassign [macro_size $wrapper] width height
    set y [snap_y [expr {$core_y1 - $macro_margin - $height}]]
    put_macro $wrapper $column $orient $y
    dict set row_y 1 $column [list $y [expr {$y + $height}]]
    set row_1_y [expr {min($row_1_y, $y)}]
}

foreach entry [lindex $macro_rows 1] {
    lassign $entry wrapper column orient
    lassign [macro_size $wrapper] width height
    set y [snap_y [expr {$row_1_y - $channel_0 - $height}]]
    put_macro $wrapper $column $orient $y
    dict set row_y 2 $column [list $y [expr {$y + $height}]]
}

# Row 3 stands back to back with row 2 in each column. Channel 1 is measured
# from the lower of its pin edges.
set row_3_y $core_y1
foreach entry [lindex $macro_rows 2] {
    lassign $entry wrapper column orient
    lassign [macro_size $wrapper] width height
    set above [lindex [dict get $row_y 2 $column] 0]
    set y [snap_y [expr {$above - $back_gap - $height}]]
    put_macro $wrapper $column $orient $y
    dict set row_y 3 $column [list $y [expr {$y + $height}]]
    set row_3_y [expr {min($row_3_y, $y)}]
}

set row_4_y $core_y1
set row_4_top 0.0
foreach entry [lindex $macro_rows 3] {
    lassign $entry wrapper column orient
    lassign [macro_size $wrapper] width height
    set y [snap_y [expr {$row_3_y - $channel_1 - $height}]]
    put_macro $wrapper $column $orient $y
    dict set row_y 4 $column [list $y [expr {$y + $height}]]
    set row_4_y [expr {min($row_4_y, $y)}]
    set row_4_top [expr {max($row_4_top, $y + $height)}]
}

if {$row_4_y < $notch_y + $core_margin} {
    error "floorplan: row 4 at $row_4_y reaches the notch"
}
puts [format "floorplan: corridor %.2f um, channel 0 %.2f um, channel 1 %.2f um, row 4 at %.2f um" \
    $corridor [expr {$row_1_y - [lindex [dict get $row_y 2 west] 1]}] [expr {$row_3_y - $row_4_top}] $row_4_y]

# BLOCKAGES
# The notch belongs to the chip. It is kept clear on every layer, with the
# core margin around it.
set notch_keepout [list [expr {$notch_x - $core_margin}] 0.0 $die_width [expr {$notch_y + $core_margin}]]
lassign $notch_keepout x0 y0 x1 y1
odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    }
}

# Back-to-back gap between rows 2 and 3, one box per column
set blocked [list $notch_keepout]
foreach column {west east} {
    set x0 [expr {$column eq "west" ? $west_x : $east_x}]
    set x1 [expr {$x0 + ($column eq "west" ? $west_width : $east_width)}]
    set gap [list [expr {$x0 - $halo}] [lindex [dict get $row_y 3 $column] 1] \
        [expr {$x1 + $halo}] [lindex [dict get $row_y 2 $column] 0]]
    odb::dbBlockage_create $block {*}[lmap value $gap {to_dbu $value}]
    lappend blocked $gap
}

# Macro halos
foreach wrapper [dict keys $macros] {
    set box [[dict get $macros $wrapper] getBBox]
    lappend blocked [list \
        [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}

# ROWS
# Rows are cut by hand around every blocked box, so no row reaches into the
# notch, a halo or the gap. Pieces shorter than one TopMetal1 strap pitch
# could miss a strap of one net, so they are dropped.
set min_row_sites [expr {int(ceil(80.0 / $site_width))}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [expr {[$box yMin] / double($dbu)}]
    set row_y1 [expr {[$box yMax] / double($dbu)}]
    set cuts {}
    foreach area $blocked {
        lassign $area x0 y0 x1 y1
        if {$y0 < $row_y1 && $y1 > $row_y0} {
            lappend cuts [list $x0 $x1]
        }
    }
    if {[llength $cuts] == 0} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set first_site [expr {round(([$box xMin] / double($dbu) - $core_x0) / $site_width)}]
    set last_site [expr {round(([$box xMax] / double($dbu) - $core_x0) / $site_width)}]
    odb::dbRow_destroy $row
    set start $first_site
    set piece 0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut x0 x1
        set cut_first [expr {int(floor(($x0 - $core_x0) / $site_width))}]
        set cut_last [expr {int(ceil(($x1 - $core_x0) / $site_width))}]
        if {$cut_first - $start >= $min_row_sites} {
            odb::dbRow_create $block ${name}_$piece $site \
                [to_dbu [expr {$core_x0 + $start * $site_width}]] [to_dbu $row_y0] \
                $orient HORIZONTAL [expr {$cut_first - $start}] [$site getWidth]
            incr piece
        }
        set start [expr {max($start, $cut_last)}]
    }
    if {$last_site - $start >= $min_row_sites} {
        odb::dbRow_create $block ${name}_$piece $site \
            [to_dbu [expr {$core_x0 + $start * $site_width}]] [to_dbu $row_y0] \
            $orient HORIZONTAL [expr {$last_site - $start}] [$site getWidth]
    }
}

# PINS
# Vertical pins on Metal2 at north and south, horizontal ones on Metal3 at
# west and east. Centers sit on the tracks made above.
set pin_depth 1.0
set pin_pitch 4.8

proc place_pin_row {names edge start step} {
    global die_width die_height pin_depth
    set position $start
    foreach name $names {
        switch $edge {
            south {
                place_pin -pin_name $name -layer Metal2 -location [list $position [expr {$pin_depth / 2}]] \
                    -pin_size [list 0.2 $pin_depth]
            }
            north {
                place_pin -pin_name $name -layer Metal2 -location [list $position [expr {$die_height - $pin_depth / 2}]] \
                    -pin_size [list 0.2 $pin_depth]
            }
            west {
                place_pin -pin_name $name -layer Metal3 -location [list [expr {$pin_depth / 2}] $position] \
                    -pin_size [list $pin_depth 0.2]
            }
            east {
                place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - $pin_depth / 2}] $position] \
                    -pin_size [list $pin_depth 0.2]
            }
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# South edge, west to east: test, resets and clocks ending at the middle of
# the die, then the LLR input ending 20 um short of the notch.
set south_pins [concat [bus scan_in 9] [bus scan_out 9] scan_en scan_mode ring_rst_n ring_clk core_clk core_rst_n]
set south_start [expr {$die_width / 2 - ([llength $south_pins] - 1) * $pin_pitch}]
place_pin_row $south_pins south [on_track $south_start 0.48] $pin_pitch

set llr_pins [concat llr_valid llr_ready llr_first [bus llr_data 24]]
set llr_start [expr {$notch_x - $core_margin - 20.0 - ([llength $llr_pins] - 1) * $pin_pitch}]
place_pin_row $llr_pins south [on_track $llr_start 0.48] $pin_pitch

# Decoded output centered over the corridor
set dec_pins [concat dec_valid dec_ready dec_last [bus dec_data 16]]
set corridor_center [expr {$west_x + $west_width + $corridor / 2}]
set dec_start [expr {$corridor_center - ([llength $dec_pins] - 1) * $pin_pitch / 2}]
place_pin_row $dec_pins north [on_track $dec_start 0.48] $pin_pitch

# Ring pins centered on channel 1, at the same height on both sides so that
# abutted blocks connect straight across.
set ring_pitch 4.62
set ring_in_pins [concat ring_in_valid ring_in_first [bus ring_in_data 16]]
set ring_out_pins [concat ring_out_valid ring_out_first [bus ring_out_data 16]]
set channel_1_center [expr {($row_4_top + $row_3_y) / 2}]
set ring_start [on_track [expr {$channel_1_center - ([llength $ring_in_pins] - 1) * $ring_pitch / 2}] 0.42]
place_pin_row $ring_in_pins west $ring_start $ring_pitch
place_pin_row $ring_out_pins east $ring_start $ring_pitch

# NETLIST CLEANUP
# Synthesis ties the reset of every flop without one to a single tie cell.
# Each load gets its own tie cell, before the buffers go.
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO

# The ABC buffers go, and placement repair buffers what the layout needs.
# Without arguments remove_buffers takes every buffer, which is safe only
# while there is no clock tree.
remove_buffers

# REPORT AND SAVE
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set notch_core_area [expr {($core_x1 - ($notch_x - $core_margin)) * (($notch_y + $core_margin) - $core_y0)}]
puts [format "floorplan: notched core %.0f um2" [expr {$core_area - $notch_core_area}]]

write_stage 2_floorplan.odb
