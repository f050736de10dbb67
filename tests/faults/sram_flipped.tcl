set build build/ldpcd
if {[info exists ::env(FAULT_BUILD)]} {
    set build $::env(FAULT_BUILD)
}
set wrapper u_bank_k2_j0
if {[info exists ::env(FAULT_WRAPPER)]} {
    set wrapper $::env(FAULT_WRAPPER)
}
set database $build/3_place.odb

read_db $database
set block [ord::get_db_block]

# MACRO
set found {}
foreach inst [$block getInsts] {
    if {[regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
        lappend found $inst
    }
}
if {[llength $found] != 1} {
    puts "sram_flipped: no single macro of $wrapper in $database"
    exit 1
}
set inst [lindex $found 0]

# FLIP ABOUT THE HORIZONTAL AXIS
# setOrient turns the macro about its origin, so the lower left corner is put
# back afterwards and the macro keeps its bounding box. The box returned by
# getBBox follows the instance, so its corners are copied first.
set bbox [$inst getBBox]
set box_before [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
set orient [$inst getOrient]
set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $flipped
$inst setLocation {*}[lrange $box_before 0 1]
$inst setPlacementStatus $status

set bbox [$inst getBBox]
set box_after [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
if {$box_after ne $box_before} {
    puts "sram_flipped: [$inst getName] moved from $box_before to $box_after"
    exit 1
}

write_db $database
puts "sram_flipped: [$inst getName] $orient -> $flipped in $database"
