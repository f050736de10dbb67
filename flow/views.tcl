set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set work_dir $build_dir/views_work
file mkdir $view_dir $work_dir

set corner $::env(VIEW_CORNER)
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
set capacitance_unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/ldpcd_nominal_$corner.spef
set spef_in [open $work_dir/ldpcd_nominal_$corner.spef]
set spef_text [read $spef_in]
close $spef_in
if {[regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $capacitance_unit PF" spef_text] != 1} {
    error "views: no capacitance unit of 1 PF in the extracted SPEF"
}
set spef_out [open $view_dir/ldpcd_$corner.spef w]
puts -nonewline $spef_out $spef_text
close $spef_out
read_spef $view_dir/ldpcd_$corner.spef

# MODEL CONSTRAINTS
# write_timing_model adds the clock port's driving cell to every arc, and the
# port load to the output tables a second time, so the model is written from
# a copy of the func constraints without set_driving_cell and set_load. The
# copy is read first, because a later read of the full SDC would leave its
# drivers and loads behind.
set sdc_in [open $project_dir/constraints/ldpcd.sdc]
set sdc_lines [split [read $sdc_in] "\n"]
close $sdc_in
set model_sdc $work_dir/ldpcd_func_models.sdc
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
    error "views: no set_driving_cell or set_load found in constraints/ldpcd.sdc"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# LIBERTY
set raw_model $work_dir/ldpcd_${corner}_nominal.lib
write_timing_model -library_name ldpcd_$corner -cell_name ldpcd $raw_model

# The model leaves out set_timing_derate. Each setup and hold arc is replaced
# by the derated margin of its worst path from the port (late data against
# early clock for setup, the reverse for hold), so the block's own variation
# is kept. Clock-to-output arcs stay nominal and take the derates at the top
# like any other cell arc.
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
        set data [$end data_arrival_time]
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
set model_out [open $view_dir/ldpcd_$corner.lib w]
puts -nonewline $model_out [join $derated_lines "\n"]
close $model_out
puts "views: $corner model written, $replaced setup and hold values derated"

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner and are written once, by the slow session.
if {$corner eq "slow"} {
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

    # Each mode is read as sign-off reads it. Both modes set the same commands,
    # so the second read replaces the first. The port delays of the model
    # are removed first, since the SDC adds its own to them.
    unset_input_delay [all_inputs]
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc $project_dir/constraints/ldpcd.sdc
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_dir/ldpcd_$mode.sdc
    }
}
