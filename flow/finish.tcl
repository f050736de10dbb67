source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_stage 5_3_eco.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Decap cells are left out, since their Metal1 breaks M1.b next to routed
# wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
global_connect

# DRC AFTER FILL
# The router's checker can mark false violations at its tile edges, so its
# count is reported beside the router's own and not judged here.
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set markers [open $report_dir/6_final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $markers]]
close $markers

# FINAL DATABASE
write_stage 6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# GDS
# The LEF paths in the KLayout technology count from the DEF's folder, so
# the technology is written there.
set srams_lef [lmap sram $srams {file join $sram_dir lef $sram.lef}]
set srams_gds [lmap sram $srams {file join $sram_dir gds $sram.gds}]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sg13g2.lyt \
    --output $build_dir/klayout.lyt \
    --lef-files $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef {*}$srams_lef \
    --reference-dir $build_dir \
    --map-files $platform_dir/sg13g2.map

# The SRAM GDS holds empty placeholder bit cells, as in the platform's
# GDS_ALLOW_EMPTY.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set streamed [catch {
    exec klayout -zz \
        -rd design_name=ldpcd \
        -rd in_def=$build_dir/6_final.def \
        -rd in_files=[join [concat $platform_dir/gds/sg13g2_stdcell.gds $srams_gds] " "] \
        -rd seal_file= \
        -rd out_file=$build_dir/6_final.gds \
        -rd tech_file=$build_dir/klayout.lyt \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/6_final_gds.log
} message]
if {$streamed || ![file exists $build_dir/6_final.gds]} {
    error "finish: GDS streaming failed ($message), see $build_dir/logs/6_final_gds.log"
}

# REPORTS
set router [open $report_dir/5_3_eco_drc_count.rpt]
set router_count [read $router]
close $router
set summary [open $report_dir/6_final_drc_count.rpt w]
puts $summary [string trim $router_count]
puts $summary "checker markers after fill $drc_count"
close $summary
puts [read [open $report_dir/6_final_drc_count.rpt]]
report_design_area

# PICTURE
# Only a GUI session can draw, so the Makefile runs this stage with -gui.
if {[gui::enabled]} {
    set die [$block getDieArea]
    set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Layers/TopVia*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1600 -area $area $report_dir/route.png
} else {
    puts "finish: no GUI, route.png not drawn"
}
exit
