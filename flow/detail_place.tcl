source [file join [file dirname [info script]] setup.tcl]

read_stage 3_1_place_gp.odb

set_routing_layers -signal Metal2-Metal5

# REPAIR
estimate_parasitics -placement
repair_design
report_worst_slack -max
repair_timing -setup -skip_last_gasp
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_stage 3_place.odb

# UTILIZATION
# Cells and macros against the core without the notch and its 10 um margin
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout_x [expr {0.75 * [$die xMax] / $dbu - 10.0}]
set keepout_y [expr {[$die yMax] / $dbu / 3.0 + 10.0}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cut_area [expr {([$core xMax] / $dbu - $keepout_x) * ($keepout_y - [$core yMin] / $dbu)}]
set notched_core [expr {$core_area - $cut_area}]

set report [open $report_dir/place_utilization.rpt w]
puts $report [format "die                %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts $report [format "notched core       %.0f um2" $notched_core]
puts $report [format "standard cells     %.0f um2 (%d instances)" $cell_area [expr {[llength [$block getInsts]] - 8}]]
puts $report [format "macros             %.0f um2" $macro_area]
puts $report [format "utilization        %.1f %%" [expr {100 * ($cell_area + $macro_area) / $notched_core}]]
close $report

# TIMING
# Ideal clocks at this stage, slow corner for setup
report_worst_slack -max > $report_dir/place_timing.rpt
report_tns -max >> $report_dir/place_timing.rpt
report_worst_slack -min >> $report_dir/place_timing.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 20 >> $report_dir/place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report_dir/place_timing.rpt
