# MODES
# SIGNOFF_MODE selects func or shift. Without it the flow mode applies, which
# has the func clocks but leaves scan_en and scan_mode free, so that shift
# paths take part in hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "ldpcd.sdc: unknown mode $mode"
}

# CLOCKS
set core_period 7.142
set ring_period 40.0
if {$mode eq "shift"} {
    set core_period 40.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE CONTROL
# In func the test controls stay low. In shift scan_mode stays high for the
# whole test and scan_en is a timed input (SCAN below), so that the shift and
# the capture cycles and the switch between them are timed at the shift clock.
# The flow leaves both free and gives them an input budget instead.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
}

# PORT GROUPS
set llr_inputs  [get_ports {llr_valid llr_first llr_data[*]}]
set llr_outputs [get_ports llr_ready]
set dec_inputs  [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_last dec_data[*]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_scan_inputs  [get_ports {scan_in[8]}]
set ring_scan_outputs [get_ports {scan_out[8]}]
set test_controls [get_ports {scan_en scan_mode}]
set resets [get_ports {core_rst_n ring_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $resets
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $llr_inputs
set_load 0.010 $llr_outputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $dec_inputs
set_load 0.050 $dec_outputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $ring_inputs
set_load 0.010 $ring_outputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[*] scan_en scan_mode}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# LLR INPUT
set_input_delay {*}$core_outside -max 2.5 $llr_inputs
set_input_delay {*}$core_outside -min 0.0 $llr_inputs
set_output_delay {*}$core_outside -max 2.5 $llr_outputs
set_output_delay {*}$core_outside -min 0.0 $llr_outputs

# DECODED OUTPUT
set_input_delay {*}$core_outside -max 3.6 $dec_inputs
set_input_delay {*}$core_outside -min 0.0 $dec_inputs
set_output_delay {*}$core_outside -max 3.6 $dec_outputs
set_output_delay {*}$core_outside -min 0.0 $dec_outputs

# RING
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN
# The shift budget of 16 ns cannot be met at the func period. In func and in
# the flow the chain ports take the LLR budget, which keeps their paths and
# hold checks without a false path. Hold is the same check in every mode.
if {$mode eq "shift"} {
    set scan_budget 16.0
} else {
    set scan_budget 2.5
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $scan_budget $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_outputs

# scan_en and scan_mode reach every scan flop, clock gate and reset bypass.
# In the flow their fanout trees get the whole core period, so repair still
# sizes them.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside 0.0 $test_controls
}

# In shift scan_en takes the 16 ns scan budget. The tester drives it in the
# same 40 ns cycle to the registers of both clocks, and in test mode each
# clock comes from the tester on its own pin, so the budget of the registers
# on ring_clk counts from ring_clk's mean arrival, as that of the registers on
# core_clk counts from core_clk's.
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 16.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$ring_outside -max 16.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_outside -min 0.0 -add_delay [get_ports scan_en]
}

# RESETS
# Both resets are asserted asynchronously and released through the reset
# synchronizers, so only a bound is kept from the ports. It covers the first
# stages, and in scan mode the bypass to every flop. The zero input delay
# gives each reset its domain's clock, and the bound replaces the timed path.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay 7.142 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK DOMAIN CROSSINGS
# core_clk and ring_clk are asynchronous. Every crossing goes through a
# two-flop synchronizer or a staging register loaded under a synchronized
# handshake, so a bound of one core period replaces the timed path, and no
# edge of one clock is a hold edge of the other.
# In shift both clocks come from the tester with one 40 ns waveform, but the
# test sequence gives their capture pulses in different tester cycles, never
# both in one (integration notes, Test mode). A path between the clocks is
# therefore captured at least one tester cycle after its launch, and has no
# hold check in shift either. The bounds start at the registers there,
# because scan_en has an input delay against each clock. Its arrival against
# one clock at the other clock's registers is then timed for setup as a path
# between two 40 ns clocks.
if {$mode eq "shift"} {
    set core_launch [all_registers -clock core_clk]
    set ring_launch [all_registers -clock ring_clk]
} else {
    set core_launch [get_clocks core_clk]
    set ring_launch [get_clocks ring_clk]
}
set_max_delay 7.142 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_max_delay 7.142 -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
