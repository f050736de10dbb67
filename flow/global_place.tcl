source [file join [file dirname [info script]] setup.tcl]

read_stage 2_2_pdn.odb

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# GLOBAL PLACEMENT
global_placement -density 0.7 -timing_driven -routability_driven

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# Ports are buffered once the chains own the scan outputs.
buffer_ports
global_connect

write_stage 3_1_place_gp.odb
