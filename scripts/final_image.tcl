# The final layout of a build, cells and macros over the dimmed routing, or
# with IMAGE=congestion the congestion map of its final global route.
source [file join [file dirname [info script]] .. flow setup.tcl]

set image final
if {[info exists ::env(IMAGE)]} {
    set image $::env(IMAGE)
}

# The map needs the router's own grid, which the database does not keep, so
# the global route of 5_1_grt.odb is run again with the stage's layers and
# adjustments.
if {$image eq "congestion"} {
    read_db $build_dir/5_1_grt.odb
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    foreach {layer adjustment} {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -verbose
} else {
    read_db $build_dir/6_final.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
if {$image eq "congestion"} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
} else {
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Layers/Metal5" visible true
}
save_image -width 1600 -area $area $report_dir/$image.png
exit
