source [file join [file dirname [info script]] setup.tcl]

read_stage 2_1_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# The Metal5 straps sit halfway between two rails. Over a rail they block the
# via stacks from Metal1 to TopMetal1, and pdngen fails with PDN-0179.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAM supply pins run upright on Metal4. Metal5 stripes cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $srams -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.12 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_stage 2_2_pdn.odb
