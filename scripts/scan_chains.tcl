set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(LDPCD_BUILD)]
set view_dir $build_dir/views
set stitch_report $build_dir/reports/scan_chains.txt
set chain_file $view_dir/ldpcd_scan_chains.txt
file mkdir $view_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# DATABASE AND CLOCKS
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
read_db $build_dir/6_final.odb

set sdc_file $project_dir/constraints/ldpcd.sdc
if {[info exists ::env(LDPCD_SDC)]} {
    set sdc_file $::env(LDPCD_SDC)
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc_file

set block [ord::get_db_block]

# Instance names go out as the netlist writes them, without the database's
# escapes in front of the brackets.
proc netlist_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# The timer gives each register its clock and edge.
set timing [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -edge_triggered -cells] {
            set name [netlist_name [sta::sta_to_db_inst $cell]]
            dict lappend timing $name "$clock_name $edge"
        }
    }
}

# SCAN PORTS
set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
        dict set ports $direction $index [$bterm getName]
    }
}
set chain_count [dict size [dict get $ports in]]
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $ports in $index] || ![dict exists $ports out $index]} {
        error "scan_chains: scan_in and scan_out do not pair up at chain $index"
    }
}
if {[dict size [dict get $ports out]] != $chain_count} {
    error "scan_chains: [dict size [dict get $ports out]] scan_out ports for $chain_count scan_in ports"
}

# TRACE
# From a net the scan path runs through buffers and delay cells only. Other
# loads on the way are functional and are left out.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

set chains {}
set listed [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [dict get $ports in $index]
    set scan_out [dict get $ports out $index]
    set net [[$block findBTerm $scan_in] getNet]
    if {$net eq "NULL"} {
        error "scan_chains: $scan_in is not connected"
    }
    set flops {}
    set source $scan_in
    while 1 {
        set found [scan_loads $net]
        if {[llength $found] != 1} {
            set names [lmap entry $found {
                expr {[lindex $entry 0] eq "port" ? [lindex $entry 1] : [netlist_name [lindex $entry 1]]}
            }]
            error "scan_chains: chain $index, $source reaches [llength $found] scan inputs or ports instead of one: $names"
        }
        lassign [lindex $found 0] kind target
        if {$kind eq "port"} {
            if {$target ne $scan_out} {
                error "scan_chains: chain $index from $scan_in ends on $target"
            }
            break
        }
        set name [netlist_name $target]
        if {[dict exists $listed $name]} {
            error "scan_chains: $name is reached twice, from chain [dict get $listed $name] and chain $index"
        }
        dict set listed $name $index
        lappend flops $target
        set source $name
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "scan_chains: chain $index stops at $name, whose Q is not connected"
        }
    }
    if {[llength $flops] == 0} {
        error "scan_chains: chain $index has no flops"
    }
    lappend chains $flops
}

# Every flop with a connected scan input must be on a chain.
set unlisted {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && ![dict exists $listed [netlist_name $inst]]} {
        lappend unlisted [netlist_name $inst]
    }
}
if {[llength $unlisted] > 0} {
    error "scan_chains: [llength $unlisted] scan flops on no chain, first [lindex [lsort $unlisted] 0]"
}

# CLOCK OF EACH CHAIN
set chain_clocks {}
set index 0
foreach flops $chains {
    set chain_clock ""
    foreach inst $flops {
        set name [netlist_name $inst]
        if {![dict exists $timing $name]} {
            error "scan_chains: chain $index, $name has no clock"
        }
        set clocks [dict get $timing $name]
        if {[llength $clocks] != 1} {
            error "scan_chains: chain $index, $name is clocked by [join $clocks {, }]"
        }
        set clock [lindex $clocks 0]
        if {$chain_clock eq ""} {
            set chain_clock $clock
            set first $name
        } elseif {$clock ne $chain_clock} {
            error "scan_chains: chain $index mixes $chain_clock ($first) with $clock ($name)"
        }
    }
    # The file names the clock port, which must be the clock's only source.
    set clock_name [lindex $chain_clock 0]
    set sources [lmap pin [get_property [get_clocks $clock_name] sources] {get_full_name $pin}]
    if {[llength $sources] != 1 || [llength [get_ports -quiet [lindex $sources 0]]] != 1} {
        error "scan_chains: clock $clock_name does not come from a single port"
    }
    lappend chain_clocks [list [lindex $sources 0] [lindex $chain_clock 1]]
    incr index
}

# STITCH REPORT
# The stitch step lists each chain as "chain index length first last" and
# then its flops in database names. The traced chains must match it exactly.
set report_in [open $stitch_report]
set stitched_length [dict create]
set stitched_ends [dict create]
set stitched [dict create]
set current ""
foreach line [split [read $report_in] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
        continue
    }
    if {[lindex $fields 0] eq "chain"} {
        if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]]
            || ![string is integer -strict [lindex $fields 2]]} {
            error "scan_chains: unreadable line in $stitch_report: $line"
        }
        set current [lindex $fields 1]
        dict set stitched_length $current [lindex $fields 2]
        dict set stitched_ends $current [lmap name [lrange $fields 3 4] {string map {\\ {}} $name}]
        dict set stitched $current {}
    } elseif {$current eq "" || [llength $fields] != 1} {
        error "scan_chains: unreadable line in $stitch_report: $line"
    } else {
        dict lappend stitched $current [string map {\\ {}} [lindex $fields 0]]
    }
}
close $report_in

set differences {}
if {[lsort -integer [dict keys $stitched]] ne [lsort -integer [dict keys [dict get $ports in]]]} {
    lappend differences "chains [lsort -integer [dict keys $stitched]] in the report, [lsort -integer [dict keys [dict get $ports in]]] in the database"
}
set index 0
foreach flops $chains {
    if {![dict exists $stitched $index]} {
        incr index
        continue
    }
    set traced [lmap inst $flops {netlist_name $inst}]
    set reported [dict get $stitched $index]
    if {[dict get $stitched_length $index] != [llength $reported]} {
        lappend differences "chain $index: the report gives length [dict get $stitched_length $index] and lists [llength $reported] flops"
    }
    if {[dict get $stitched_ends $index] ne [list [lindex $reported 0] [lindex $reported end]]} {
        lappend differences "chain $index: the report's first and last flop are not those it lists"
    }
    if {[llength $traced] != [llength $reported]} {
        lappend differences "chain $index: [llength $traced] flops traced, [llength $reported] reported"
    }
    for {set position 0} {$position < max([llength $traced], [llength $reported])} {incr position} {
        if {[lindex $traced $position] ne [lindex $reported $position]} {
            lappend differences "chain $index position $position: traced [lindex $traced $position], reported [lindex $reported $position]"
            break
        }
    }
    incr index
}
if {[llength $differences] > 0} {
    foreach difference $differences {
        puts "scan_chains: $difference"
    }
    error "scan_chains: the routed netlist differs from $stitch_report, as listed above"
}

# CHAIN FILE
set lines {
    "# Scan chains of ldpcd, generated by scripts/scan_chains.tcl from the routed"
    "# database 6_final.odb. Rebuild it with make views; do not edit it."
    "#"
    "# A chain begins with the line"
    "#   chain <index> <scan input> <scan output> <clock> <edge> <length>"
    "# giving the chain's ports, its clock port and the active edge of that"
    "# clock (rise or fall). <length> lines follow, one per flop in shift order:"
    "#   <position> <instance>"
    "# Position 0 is loaded from the scan input, position <length> - 1 drives"
    "# the scan output. An instance is named as in the netlist, an escaped"
    "# identifier given without its backslash. The flops shift from SCD while"
    "# scan_mode and scan_en are high."
}
set index 0
foreach flops $chains clock $chain_clocks {
    lappend lines "chain $index [dict get $ports in $index] [dict get $ports out $index] [lindex $clock 0] [lindex $clock 1] [llength $flops]"
    set position 0
    foreach inst $flops {
        lappend lines "$position [netlist_name $inst]"
        incr position
    }
    puts "scan_chains: chain $index, [llength $flops] flops on [lindex $clock 0] [lindex $clock 1]"
    incr index
}

set chain_out [open $chain_file.new w]
puts $chain_out [join $lines "\n"]
close $chain_out
file rename -force $chain_file.new $chain_file
puts "scan_chains: $chain_count chains, [dict size $listed] flops, written to $chain_file"
