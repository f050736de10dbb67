source [file join [file dirname [info script]] setup.tcl]

set mode $::env(SIGNOFF_MODE)
read_db $build_dir/3_1_place_gp.odb

# Every STA message while the constraints are read counts, above all a name
# that matches nothing.
utl::redirectStringBegin
read_sdc $sdc_file
set messages [utl::redirectStringEnd]
set failures 0
foreach line [split $messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
        puts "ci_sdc: $line"
        incr failures
    }
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# check_setup covers unconstrained endpoints, inputs and outputs without a
# delay, unclocked registers and loops.
utl::redirectStringBegin
check_setup -verbose
set setup_messages [string trim [utl::redirectStringEnd]]
if {$setup_messages ne ""} {
    puts "ci_sdc: check_setup\n[join [lrange [split $setup_messages "\n"] 0 20] "\n"]"
    incr failures
}

if {$failures > 0} {
    error "ci_sdc: mode $mode failed $failures checks"
}
puts "ci_sdc: mode $mode clean"
