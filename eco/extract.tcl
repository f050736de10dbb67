# Parasitics of a routed ECO database, in a session of their own, since
# extraction changes the wires of the session's database.
source [file join [file dirname [info script]] eco_common.tcl]

read_stage eco_5_route.odb
extract_and_time $build_dir/eco_5_route.spef
set_max_transition 2.0 [current_design]
timing_summary $report_dir/eco_timing_before_repair.rpt
