set repository [file normalize [file join [file dirname [info script]] ..]]
set sdc $repository/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc [file normalize $::env(LDPCD_SDC)]
}
set path_commands {set_max_delay set_min_delay set_false_path set_multicycle_path}

# EXCEPTIONS AS WRITTEN
# Continued lines are joined and whitespace is collapsed, so that the text
# matches the command that read_sdc evaluates.
proc normalize {text} {
    return [string trim [regsub -all {(\\\n|\s)+} $text " "]]
}

set sdc_file [open $sdc]
set sdc_text [regsub -all {\\\n} [read $sdc_file] " "]
close $sdc_file
set written {}
foreach line [split $sdc_text "\n"] {
    set line [normalize $line]
    set command [lindex [split $line " "] 0]
    if {$command in {set_clock_groups set_disable_timing}} {
        error "exception_endpoints: $command is not counted by this script: $line"
    }
    if {$command in $path_commands} {
        lappend written $line
    }
}
if {[llength $written] == 0} {
    error "exception_endpoints: no path exception found in $sdc"
}

# ONE RUN PER MODE
# The constraints of a mode cannot be removed again, so each mode is read by
# its own openroad run and the counts are added up here.
if {![info exists ::env(EXCEPTION_MODE)]} {
    set modes {func shift}
    if {[info exists ::env(EXCEPTION_MODES)]} {
        set modes $::env(EXCEPTION_MODES)
    }
    set lines {}
    puts "mode   # endpoints  exception  \[endpoints by pin\]"
    foreach mode $modes {
        set ::env(EXCEPTION_MODE) $mode
        if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@ stderr} output]} {
            puts $output
            puts "exception_endpoints: FAIL, the $mode run failed"
            exit 1
        }
        foreach line [split $output "\n"] {
            if {[regexp {^(\S+) } $line -> word] && $word in $modes} {
                puts $line
                lappend lines $line
            }
        }
    }

    set total 0
    set failures {}
    foreach text [lsort -unique $written] {
        set index [expr {[lsearch -exact $written $text] + 1}]
        set set_in {}
        foreach line $lines {
            if {[regexp {^(\w+) +(\d+) +(\d+) } $line -> mode number count] && $number == $index} {
                lappend set_in $mode
                incr total $count
            }
        }
        if {[llength $set_in] == 0} {
            lappend failures "exception $index is set in no mode: $text"
        }
    }
    puts [format "exception_endpoints: %d exceptions, %d endpoints summed over exceptions and modes (%s)" \
              [llength [lsort -unique $written]] $total [join $modes ", "]]
    if {[llength $failures] > 0} {
        foreach failure $failures {
            puts "exception_endpoints: FAIL $failure"
        }
        exit 1
    }
    exit 0
}

# DESIGN
set mode $::env(EXCEPTION_MODE)
set build_dir $repository/build/ldpcd
if {[info exists ::env(LDPCD_BUILD)]} {
    set build_dir [file normalize $::env(LDPCD_BUILD)]
}
set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $threads
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $build_dir/6_final.odb

# CONSTRAINTS
# Every exception command is recorded with its text and its evaluated
# arguments. False paths are held back, because a false path leaves no path
# behind to count. Each exception is therefore counted on the paths it
# matches, and an endpoint under two exceptions counts once for each.
set recorded {}
set case_settings {}
foreach command [concat $path_commands set_case_analysis] {
    rename $command sdc_$command
    proc $command {args} [format {
        set text [normalize [dict get [info frame -1] cmd]]
        if {"%1$s" eq "set_case_analysis"} {
            lappend ::case_settings $text
        } else {
            lappend ::recorded [list %1$s $text $args]
        }
        if {"%1$s" ne "set_false_path"} {
            uplevel 1 [linsert $args 0 sdc_%1$s]
        }
    } $command]
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
proc endpoints {command arguments} {
    set selection {}
    set analyses {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        switch -- $argument {
            -from - -rise_from - -fall_from - -to - -rise_to - -fall_to -
            -through - -rise_through - -fall_through {
                lappend selection $argument [lindex $arguments [incr index]]
            }
            -setup {
                lappend analyses max
            }
            -hold {
                lappend analyses min
            }
            -comment {
                incr index
            }
            -ignore_clock_latency - -start - -end - -reset_path {
            }
            default {
                if {[string match -* $argument]} {
                    error "exception_endpoints: cannot count $command with $argument"
                }
                lappend positional $argument
            }
        }
    }
    switch -- $command {
        set_max_delay {
            set analyses max
        }
        set_min_delay {
            set analyses min
        }
        set_multicycle_path {
            if {[llength $analyses] == 0} {
                set analyses max
            }
        }
        set_false_path {
            if {[llength $analyses] == 0} {
                set analyses {max min}
            }
        }
    }
    if {$command ne "set_false_path" && [llength $positional] != 1} {
        error "exception_endpoints: $command without exactly one value"
    }

    set limit 1000000
    set found {}
    foreach analysis $analyses {
        set ends [find_timing_paths {*}$selection -path_delay $analysis \
                      -group_path_count $limit -endpoint_path_count 1]
        if {[llength $ends] >= $limit} {
            error "exception_endpoints: more than $limit paths for $command, the count is cut short"
        }
        foreach end $ends {
            if {$command in {set_max_delay set_min_delay} && ![$end is_path_delay]} {
                continue
            }
            set pin [$end pin]
            dict set found [get_full_name $pin] [get_property $pin lib_pin_name]
        }
    }
    return $found
}

# REPORT
# One line per exception: mode, its number in the SDC, endpoints, command and
# the endpoints by pin name.
set failures {}
set total 0
set distinct {}
foreach entry $recorded {
    lassign $entry command text arguments
    set number [expr {[lsearch -exact $written $text] + 1}]
    if {$number == 0} {
        lappend failures "exception not found as written in the SDC: $text"
        continue
    }
    set found [endpoints $command $arguments]
    set pins {}
    dict for {name pin} $found {
        dict incr pins $pin
        dict set distinct $name 1
    }
    set kinds [lmap pin [lsort [dict keys $pins]] {format "%s %d" $pin [dict get $pins $pin]}]
    puts [format "%-5s %2d %6d  %s  \[%s\]" $mode $number [dict size $found] $text [join $kinds ", "]]
    incr total [dict size $found]
    if {[dict size $found] == 0} {
        lappend failures "exception $number matches no endpoint in $mode: $text"
    }
}
foreach text $case_settings {
    puts [format "%-5s  -      -  %s" $mode $text]
}
puts [format "%-5s total %d endpoints, %d distinct" $mode $total [dict size $distinct]]
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "exception_endpoints: FAIL $failure"
    }
    exit 1
}
