set source $::env(PROOF_SOURCE)
set register $::env(PROOF_REGISTER)
set masks $::env(PROOF_MASKS)
set work $::env(PROOF_WORK)
set solver_timeout 300

# GOLD AND MUTANT COPIES
# The mutant loses the register's line in its "if (!rst_n)" branch, so the register holds its
# power-up value through the reset (read_slang warns that the load value is missing). Each
# masked signal gets a copy that reads 0 while its condition is low.
proc write_copy {source module register masks path} {
    set file [open $source]
    set text [read $file]
    close $file

    if {![regsub {(^|\n)module \w+} $text "\\1module $module" text]} {
        error "no module header in $source"
    }

    set lines {}
    set dropped 0
    set in_reset 0
    foreach line [split $text "\n"] {
        if {!$in_reset && [regexp {^(\s*)if \(!rst_n\) begin} $line -> reset_indent]} {
            set in_reset 1
        } elseif {$in_reset && [regexp "^${reset_indent}end\\M" $line]} {
            set in_reset 0
        } elseif {$in_reset && $register ne "" && [regexp "^\\s*${register}\\s*<=" $line]} {
            incr dropped
            continue
        }
        lappend lines $line
    }
    if {$register ne "" && $dropped != 1} {
        error "expected one reset assignment of $register in $source, found $dropped"
    }

    set end [lsearch -regexp $lines {^endmodule}]
    set probes {}
    dict for {signal condition} $masks {
        lappend probes "    (* keep *) logic \[\$bits($signal)-1:0\] masked_$signal;"
        lappend probes "    assign masked_$signal = ($condition) ? $signal : '0;"
    }
    set lines [linsert $lines $end {*}$probes]

    set file [open $path w]
    puts -nonewline $file [join $lines "\n"]
    close $file
}

file mkdir $work
write_copy $source gold "" $masks $work/gold.sv
write_copy $source gate $register $masks $work/gate.sv

# ELABORATION
yosys read_slang $work/gold.sv $work/gate.sv
yosys proc
yosys opt_clean

# REGISTER LISTS
# Taken before async2sync, which moves the state of a reset register to a new wire.
proc select_names {selection path} {
    yosys tee -q -o $path select -list {*}$selection
    set file [open $path]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^gold/(.+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $file
    return $names
}

set registers [select_names {gold/t:$*dff* %co:+[Q] gold/w:* %i gold/x:* %d} $work/registers.txt]
set unreset [select_names {gold/t:$dff gold/t:$dffe %u %co:+[Q] gold/w:* %i} $work/unreset.txt]
set ports [select_names {gold/o:*} $work/ports.txt]
if {[llength $registers] == 0 || [llength $unreset] == 0} {
    error "no registers found in $source"
}

yosys async2sync

# POWER-UP AND RESET
# A register without reset powers up with the same value in both copies, so that only the
# mutated register starts apart. Every reset register starts free in both. Step 1 is a reset
# cycle, and rst_n is free from step 2 on, so longer and later resets are covered too.
set power_up {}
foreach name $unreset {
    lappend power_up -set-init gate.$name gold.$name
}

# BOUNDED OUTPUT CHECK
foreach signal [dict keys $masks] {
    if {[lsearch -exact $ports $signal] >= 0} {
        yosys delete -port gold/w:$signal gate/w:$signal
        yosys expose gold/w:masked_$signal gate/w:masked_$signal
    }
}

# Eight cycles cover the bank address pipeline from the issue input to the write outputs.
set bound 8
yosys log "reset_mutant: bounded output check, $bound cycles"
yosys miter -equiv -flatten -make_assert -make_outputs gold gate output_miter
yosys sat -tempinduct-baseonly -maxsteps $bound -prove-asserts -set-at 1 in_rst_n 0 {*}$power_up \
    -show-outputs -timeout $solver_timeout -dump_vcd $work/output_counterexample.vcd -verify output_miter

# INDUCTION
# The invariant is that both copies hold the same value in every register, except that a
# masked register is compared only while its condition is high. sat applies -set-at and
# -set-init to the base case only, so the induction step starts from any state pair that
# meets the invariant.
set compared {}
foreach name $registers {
    if {![dict exists $masks $name]} {
        lappend compared gold/w:$name gate/w:$name
    }
}
foreach signal [dict keys $masks] {
    if {[lsearch -exact $ports $signal] < 0} {
        lappend compared gold/w:masked_$signal gate/w:masked_$signal
    }
}
yosys expose {*}$compared

set induction_limit 2
yosys log "reset_mutant: induction, at most $induction_limit steps"
yosys miter -equiv -flatten -make_assert gold gate state_miter
yosys sat -tempinduct -maxsteps $induction_limit -prove-asserts -set-at 1 in_rst_n 0 {*}$power_up \
    -timeout $solver_timeout -dump_vcd $work/state_counterexample.vcd -verify state_miter

yosys log "reset_mutant: proven"
