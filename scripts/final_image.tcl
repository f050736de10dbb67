# The final layout of a build, cells and macros over the dimmed routing.
source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
save_image -width 1600 -area $area $report_dir/final.png
exit
