source [file join [file dirname [info script]] setup.tcl]

read_stage 2_floorplan.odb

# On IHP scan_replace crashes once the power grid exists, so the flops are
# swapped here and stitched after global placement.
scan_replace

# Scan enable goes to every scan flop now, so placement and repair see its
# fanout. The scan inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_en
    }
    incr scan_flops
}

set plain_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]]
puts "scan: $scan_flops scan flops, $plain_flops flops left without scan"
if {$plain_flops > 0} {
    error "scan: flops left without scan"
}

write_stage 2_1_scan.odb
