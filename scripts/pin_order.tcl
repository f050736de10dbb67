set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SIGNAL PINS
# Supply pins are the TopMetal1 straps over the block, on no edge, and are
# left to the LEF.
set side_order {south 0 east 1 north 2 west 3}
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        error "pin_order: $name has more than one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$y0 == [$die yMin]} {
        set side south
        set offset [expr {($x0 + $x1) / 2.0}]
        set width [expr {$x1 - $x0}]
    } elseif {$x1 == [$die xMax]} {
        set side east
        set offset [expr {($y0 + $y1) / 2.0}]
        set width [expr {$y1 - $y0}]
    } elseif {$y1 == [$die yMax]} {
        set side north
        set offset [expr {($x0 + $x1) / 2.0}]
        set width [expr {$x1 - $x0}]
    } elseif {$x0 == [$die xMin]} {
        set side west
        set offset [expr {($y0 + $y1) / 2.0}]
        set width [expr {$y1 - $y0}]
    } else {
        error "pin_order: $name is on no die edge"
    }
    lappend rows [list $name [string tolower [$bterm getIoType]] $side \
                      [[$box getTechLayer] getName] [expr {$offset / double($dbu)}] [expr {$width / double($dbu)}] \
                      [dict get $side_order $side]]
}
if {[llength $rows] == 0} {
    error "pin_order: no signal pins in 6_final.odb"
}

# CSV
# Offsets count from the die's south-west corner, x on the south and north
# edges and y on the west and east edges, to the centre of the pin.
set rows [lsort -real -index 4 $rows]
set rows [lsort -integer -index 6 $rows]
set csv [open $view_dir/ldpcd_pins.csv w]
puts $csv "pin,direction,side,layer,offset_um,width_um"
foreach row $rows {
    lassign $row name direction side layer offset width
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $offset $width]
}
close $csv
puts "pin_order: [llength $rows] pins written to $view_dir/ldpcd_pins.csv"
