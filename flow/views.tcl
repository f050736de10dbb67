set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $view_dir $work_dir

set corner $::env(VIEW_CORNER)
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
if {$mode eq "func"} {
    set library ldpcd_$corner
} elseif {$mode eq "shift"} {
    set library ldpcd_shift_$corner
} else {
    error "views: unknown mode $mode"
}
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $stdcell_corners $corner]} {
    error "views: unknown corner $corner"
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Only this corner is loaded. With several corners the model of the fast
# corner takes the slow corner's clock-to-output delays.
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $stdcell_corners $corner].lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
}
read_db $build_dir/6_final.odb

# PARASITICS
# The platform's rules hold a single process corner. The corners differ by the
# wire capacitance, 12% above nominal at slow and 12% below at fast, which the
# SPEF carries in its capacitance unit as sign-off does.
# The func session delivers the SPEF. The shift session extracts the same
# parasitics again into its own work file, so that no session waits for
# another.
set capacitance_unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/${library}_nominal.spef
set spef_in [open $work_dir/${library}_nominal.spef]
set spef_text [read $spef_in]
close $spef_in
if {[regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $capacitance_unit PF" spef_text] != 1} {
    error "views: no capacitance unit of 1 PF in the extracted SPEF"
}
set spef_file $view_dir/ldpcd_$corner.spef
if {$mode ne "func"} {
    set spef_file $work_dir/$library.spef
}
set spef_out [open $spef_file w]
puts -nonewline $spef_out $spef_text
close $spef_out
read_spef $spef_file

# MODEL CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, and the
# port load to the output tables a second time, so the model is written from
# a copy of the mode's constraints without set_driving_cell and set_load. The
# copy is read first, because a later read of the full SDC would leave its
# drivers and loads behind.
set sdc_file $project_dir/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc_file $::env(LDPCD_SDC)
}
set sdc_in [open $sdc_file]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set model_sdc $work_dir/${library}_models.sdc
set sdc_out [open $model_sdc w]
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        incr dropped
        continue
    }
    puts $sdc_out $line
}
close $sdc_out
if {$dropped == 0} {
    error "views: no set_driving_cell or set_load found in $sdc_file"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# LIBERTY
set raw_model $work_dir/${library}_nominal.lib
write_timing_model -library_name $library -cell_name ldpcd $raw_model

# The chip derates the instances as its own cells, on cell and net delays and
# not on checks, and the model is written for that. write_timing_model leaves
# out set_timing_derate, so its delay arcs (clock tree and clock-to-output)
# are nominal and stay so. A setup or hold value is a late path less an early
# one, which no single factor at the chip can derate, so each is replaced by
# the requirement of its worst path from the port with the block's derates
# (late data against early clock for setup, the reverse for hold).
# Each port is set to zero delay from the clock. In shift scan_en keeps its
# two delays with reference pins, which OpenSTA can't replace, so the path's
# arrival at the port is taken off its data arrival as well.
proc derated_margin {port clock check transition} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    unset_input_delay $port
    set_input_delay 0.0 -clock [get_clocks $clock] $port
    set worst ""
    foreach end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set target [$end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} {
            continue
        }
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set clock_delay [$end target_clk_delay]
        if {$check eq "setup"} {
            set value [expr {$data - $clock_delay + [$end margin]}]
        } else {
            set value [expr {$clock_delay - $data + [$end margin]}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "views: no $check path from [get_full_name $port] ($transition) at $clock"
    }
    return [expr {$worst * 1e9}]
}

set model_in [open $raw_model]
set model_lines [split [read $model_in] "\n"]
close $model_in
set derated_lines {}
set replaced 0
set commented 0
set model_comment "Generated by flow/views.tcl from 6_final.odb. Delay tables nominal, setup and hold with the block's derates."
if {$mode ne "func"} {
    set model_comment "Generated by flow/views.tcl from 6_final.odb, $mode constraints. Delay tables nominal, setup and hold with the block's derates."
}
set check ""
set transition ""
foreach line $model_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set clock ""
        set check ""
        set transition ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
        set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
    } elseif {[regexp {^(\s*comment\s*:\s*)} $line -> head] && !$commented} {
        set line "$head\"$model_comment\";"
        incr commented
    } elseif {$check ne "" && $transition ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
        set value [derated_margin [get_ports $pin] $clock $check $transition]
        set line [format "%s%.5f%s" $head $value $tail]
        set transition ""
        incr replaced
    }
    lappend derated_lines $line
}
if {$replaced == 0} {
    error "views: no setup or hold arc found in $raw_model"
}
if {!$commented} {
    set derated_lines [linsert $derated_lines 1 "  comment : \"$model_comment\";"]
}
set model_out [open $view_dir/$library.lib w]
puts -nonewline $model_out [join $derated_lines "\n"]
close $model_out
puts "views: $mode $corner model written, $replaced setup and hold values derated"

# ABSTRACT AND NETLIST
# These depend on neither the corner nor the mode and are written once, by the
# func session of the slow corner.
if {$corner eq "slow" && $mode eq "func"} {
    set abstract $work_dir/ldpcd_bloated.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # The abstract obstructs the whole die on every layer, the notch included.
    # The notch is cut out of every obstruction and the outline is added on
    # OVERLAP. TopMetal2 is obstructed only because of the notch, and it
    # belongs to the chip.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    set notch_x [expr {0.75 * $die_width}]
    set notch_y [expr {ceil($die_height / 3.0 / 0.005) * 0.005}]
    exec python3 $project_dir/scripts/lef_notch.py $abstract $view_dir/ldpcd.lef \
        --notch $notch_x $notch_y --free-layers TopMetal2

    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    write_verilog -remove_cells $fill_cells $view_dir/ldpcd.v
}

# DELIVERED CONSTRAINTS
# The slow session of each mode writes that mode's SDC, read in full as
# sign-off reads it. The full SDC sets the same commands as the model's copy,
# so it replaces them. The port delays of the model are removed first, since
# the SDC adds its own to them. A second mode is never read in the same
# session, because it would keep the first mode's case analysis and
# referenced input delays.
if {$corner eq "slow"} {
    unset_input_delay [all_inputs]
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/ldpcd_$mode.sdc
}
