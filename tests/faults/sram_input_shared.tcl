set build build/ldpcd
if {[info exists ::env(FAULT_BUILD)]} {
    set build $::env(FAULT_BUILD)
}
set wrapper u_bank_k1_j1
set pin_name A_ADDR\[3\]
set donor u_bank_k0_j1
foreach {name variable} {FAULT_WRAPPER wrapper FAULT_PIN pin_name FAULT_DONOR donor} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set database $build/6_final.odb

read_db $database
set block [ord::get_db_block]

proc fail {message} {
    puts "sram_input_shared: $message"
    exit 1
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# OWN REGISTER
# Buffers and hold delay cells between the register and the pin are passed.
set macro [$block findInst $wrapper.u_macro]
if {$macro eq "NULL"} {
    fail "no macro $wrapper.u_macro in $database"
}
set pin [$macro findITerm $pin_name]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "no connected pin $pin_name on $wrapper.u_macro"
}
set net [$pin getNet]
while {1} {
    set register [driver $net]
    if {$register eq "NULL"} {
        fail "no driver found for $wrapper.u_macro/$pin_name"
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$register getMaster] getName]]} {
        break
    }
    set net [[$register findITerm A] getNet]
}
if {[$register findITerm CLK] eq "NULL" || ![string match $wrapper.* [$register getName]]} {
    fail "$wrapper.u_macro/$pin_name is not driven by a register of $wrapper"
}

# DONOR REGISTER
set donor_name $donor.[string range [$register getName] [string length $wrapper.] end]
set donor_register [$block findInst $donor_name]
if {$donor_register eq "NULL"} {
    fail "no register $donor_name"
}
set donor_net [[$donor_register findITerm Q] getNet]
if {$donor_net eq "NULL"} {
    fail "$donor_name has no Q net"
}

# RECONNECT
# The pin moves to the equal register of the other wrapper, as a register
# merge across wrappers would leave it. Only the connection changes, the
# routed wires stay as they are.
$pin disconnect
$pin connect $donor_net
write_db $database
puts "sram_input_shared: $wrapper.u_macro/$pin_name moved from [$register getName] to $donor_name in $database"
