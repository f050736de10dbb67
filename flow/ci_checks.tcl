source [file join [file dirname [info script]] setup.tcl]

read_stage 3_1_place_gp.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "ci_checks: $message"
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# The notch is a quarter of the die width by a third of its height at the
# south-east corner. With the core margin it is kept clear of everything.
set core_margin [expr {round(10.0 * $dbu)}]
set keepout [odb::Rect]
$keepout init [expr {3 * [$die xMax] / 4 - $core_margin}] [$die yMin] [$die xMax] [expr {[$die yMax] / 3 + $core_margin}]

# MACROS
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, expected 8"
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        fail "$name is off the site grid"
    }
    if {[overlaps $box $keepout]} {
        fail "$name reaches into the notch"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getName] > $name && [overlaps $box [$other getBBox]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    set covered 0
    foreach row [$block getRows] {
        if {[overlaps $box [$row getBBox]]} {
            incr covered
        }
    }
    if {$covered > 0} {
        fail "$name lies on $covered rows"
    }
}

# SUPPLY PINS
# Every supply pin must be on VDD or VSS by name, and joined to the grid by
# shapes. Global placement leaves cells off the rows, so the cells are
# legalized here in memory before the grid is traced.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {[incr unconnected] <= 20} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected > 20} {
    fail "$unconnected supply pins off their nets in all"
}

detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        fail "$net grid leaves shapes or pins unconnected"
    }
}

# check_power_grid does not trace the SRAM pins on Metal4, so every pin shape
# of every macro must carry at least one via of its own net.
proc pin_boxes {inst mterm} {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            if {[$inst getOrient] in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {[$inst getOrient] in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            set rect [odb::Rect]
            $rect init [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
            lappend boxes $rect
        }
    }
    return $boxes
}

foreach inst $macros {
    set vias [dict create]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {![dict exists $vias [$net getName]]} {
            set inside {}
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] && [overlaps $shape [$inst getBBox]]} {
                        lappend inside $shape
                    }
                }
            }
            dict set vias [$net getName] $inside
        }
        set open 0
        set boxes [pin_boxes $inst $mterm]
        foreach pin $boxes {
            set joined 0
            foreach via [dict get $vias [$net getName]] {
                if {[overlaps $via $pin]} {
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                incr open
            }
        }
        if {$open > 0} {
            fail "[$inst getName]/[$mterm getName]: $open of [llength $boxes] pin shapes without a via"
        }
    }
}

if {[llength $failures] > 0} {
    error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: macros legal, supply pins connected"
