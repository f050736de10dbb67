set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set report_dir $build_dir/reports
file mkdir $report_dir

set corner $::env(VIEW_CORNER)
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $stdcell_corners $corner]} {
    error "abutted_pair: unknown corner $corner"
}
set model $view_dir/ldpcd_$corner.lib
foreach file [list $model $view_dir/ldpcd.lef] {
    if {![file exists $file]} {
        error "abutted_pair: $file is missing"
    }
}

# PAIR FROM THE MODELS
# The pair is linked against the delivered abstract as the chip would place it.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(NUM_CORES)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $view_dir/ldpcd.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
read_liberty $model
read_verilog $project_dir/tests/abutted_pair/ldpcd_pair.v
link_design ldpcd_pair

# CLOCKS
# PAIR_RING_PERIOD overrides the ring period, to see the check fail.
set core_period 7.142
set ring_period 40.0
if {[info exists ::env(PAIR_RING_PERIOD)]} {
    set ring_period $::env(PAIR_RING_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# With ideal clocks the timer shifts every model arc by the model's clock tree
# paths, which the arcs already contain. Propagated over the pair's bare
# clock wires, the clocks reach both instances at zero and the arcs apply as
# written.
set_propagated_clock [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# BUDGET REFERENCE
# The block's budgets count from the mean clock arrival at its port registers,
# which lies inside the model. The mean of the model's shortest and longest
# clock tree path stands in for it, so an input delay grows and an output
# delay shrinks by that much.
set model_file [open $model]
set model_text [read $model_file]
close $model_file
foreach clock {core_clk ring_clk} {
    set paths {}
    foreach bound {min max} {
        set pattern "pin\\(\"$clock\"\\).*?timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\(scalar\\).*?values\\(\"(\[-0-9.\]+)\"\\)"
        if {![regexp $pattern $model_text -> value]} {
            error "abutted_pair: no $bound clock tree path for $clock in $model"
        }
        lappend paths $value
    }
    set insertion($clock) [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
    puts [format "abutted_pair: %s insertion %.3f to %.3f ns, reference %.3f ns" \
              $clock {*}$paths $insertion($clock)]
}

proc budget_in {clock max_delay ports} {
    global insertion
    set_input_delay -clock [get_clocks $clock] -max [expr {$max_delay + $insertion($clock)}] $ports
    set_input_delay -clock [get_clocks $clock] -min $insertion($clock) $ports
}

proc budget_out {clock max_delay ports} {
    global insertion
    set_output_delay -clock [get_clocks $clock] -max [expr {$max_delay - $insertion($clock)}] $ports
    set_output_delay -clock [get_clocks $clock] -min [expr {-$insertion($clock)}] $ports
}

# PORT BUDGETS
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set llr_inputs [get_ports {*_llr_valid *_llr_first *_llr_data[*]}]
set llr_outputs [get_ports {*_llr_ready}]
set dec_inputs [get_ports {*_dec_ready}]
set dec_outputs [get_ports {*_dec_valid *_dec_last *_dec_data[*]}]
set core_scan_inputs [get_ports {*_scan_in[0] *_scan_in[1] *_scan_in[2] *_scan_in[3] *_scan_in[4] *_scan_in[5] *_scan_in[6] *_scan_in[7]}]
set core_scan_outputs [get_ports {*_scan_out[0] *_scan_out[1] *_scan_out[2] *_scan_out[3] *_scan_out[4] *_scan_out[5] *_scan_out[6] *_scan_out[7]}]
set ring_scan_inputs [get_ports {*_scan_in[8]}]
set ring_scan_outputs [get_ports {*_scan_out[8]}]

budget_in ring_clk 16.0 $ring_inputs
budget_out ring_clk 16.0 $ring_outputs
budget_in core_clk 2.5 $llr_inputs
budget_out core_clk 2.5 $llr_outputs
budget_in core_clk 3.6 $dec_inputs
budget_out core_clk 3.6 $dec_outputs
budget_in core_clk 2.5 $core_scan_inputs
budget_out core_clk 2.5 $core_scan_outputs
budget_in ring_clk 2.5 $ring_scan_inputs
budget_out ring_clk 2.5 $ring_scan_outputs

# Resets keep the block's bound in place of the timed path.
budget_in core_clk 0.0 [get_ports core_rst_n]
budget_in ring_clk 0.0 [get_ports ring_rst_n]
set_max_delay 7.142 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_rst_n ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $ring_inputs $llr_inputs $core_scan_inputs $ring_scan_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $dec_inputs
set_load 0.010 [concat $ring_outputs $llr_outputs $core_scan_outputs $ring_scan_outputs]
set_load 0.050 $dec_outputs

# SLACK BY GROUP
set groups [list \
    "ring, west to east" to [get_pins {u_east/ring_in_*}] \
    "ring input, west" from $ring_inputs \
    "ring output, east" to $ring_outputs \
    "llr input" from $llr_inputs \
    "llr output" to $llr_outputs \
    "dec input" from $dec_inputs \
    "dec output" to $dec_outputs \
    "scan input" from [concat $core_scan_inputs $ring_scan_inputs] \
    "scan output" to [concat $core_scan_outputs $ring_scan_outputs] \
    "resets" from [get_ports {core_rst_n ring_rst_n}]]

proc worst_slack {direction objects min_max} {
    set worst ""
    set count 0
    foreach end [find_timing_paths -$direction $objects -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        incr count
    }
    return [list $worst $count]
}

set report [open $report_dir/abutted_pair_$corner.rpt w]
puts $report "abutted_pair: two ldpcd from $model, ring_clk $ring_period ns, core_clk $core_period ns\n"
puts $report [format "%-20s %10s %10s %8s %8s" group setup hold "setup" "hold"]
puts $report [format "%-20s %10s %10s %8s %8s" "" "(ns)" "(ns)" "ends" "ends"]
set failures {}
foreach {label direction objects} $groups {
    lassign [worst_slack $direction $objects max] setup setup_count
    lassign [worst_slack $direction $objects min] hold hold_count
    puts $report [format "%-20s %10s %10s %8d %8d" $label \
                      [expr {$setup eq "" ? "-" : [format %.3f $setup]}] \
                      [expr {$hold eq "" ? "-" : [format %.3f $hold]}] $setup_count $hold_count]
    if {$setup_count == 0} {
        lappend failures "$label has no setup path"
    } elseif {$setup < 0.0} {
        lappend failures "$label setup slack [format %.3f $setup] ns"
    }
    if {$label ne "resets"} {
        if {$hold_count == 0} {
            lappend failures "$label has no hold path"
        } elseif {$hold < 0.0} {
            lappend failures "$label hold slack [format %.3f $hold] ns"
        }
    }
}
close $report

# RING PATHS IN FULL
report_checks -to [get_pins {u_east/ring_in_*}] -path_delay max -format full_clock >> $report_dir/abutted_pair_$corner.rpt
report_checks -to [get_pins {u_east/ring_in_*}] -path_delay min -format full_clock >> $report_dir/abutted_pair_$corner.rpt

set report [open $report_dir/abutted_pair_$corner.rpt]
puts [read $report]
close $report
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "abutted_pair: FAIL $failure"
    }
    puts "abutted_pair: $corner FAILED"
    exit 1
}
puts "abutted_pair: $corner passed"
