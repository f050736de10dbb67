# The ECO's cells highlighted on its final layout, with the routing dimmed.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set file [open $build_dir/eco_new_cells.txt]
set names [lsort -unique [split [string trim [read $file]] "\n"]]
close $file
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "image: no instance $name"
    }
    gui::highlight_inst [$inst getName] 1
}

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -width 1600 -area $area $report_dir/eco.png
puts "image: [llength $names] cells highlighted"
exit
