source [file join [file dirname [info script]] setup.tcl]

read_stage 2_2_pdn.odb

set_routing_layers -signal Metal2-Metal5
foreach {layers adjustment} [grade_setting place_layer_adjustments {Metal2-Metal5 0.05}] {
    set_global_routing_layer_adjustment $layers $adjustment
}

# CORRIDOR
# Where the corridor runs between two macros it is the only vertical way
# between the channels and the south region. A grade can keep global
# placement out of those stretches with soft blockages, which go again after
# it, so that legalization and the tree may still use them.
set corridor_blockages {}
if {[grade_setting place_corridor_blockage 0]} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set die_middle [expr {[[$block getDieArea] xMax] / 2}]
    foreach west $macros {
        if {[$west xMax] > $die_middle} {
            continue
        }
        foreach east $macros {
            if {[$east xMin] < $die_middle || [$east yMax] < [$west yMin] || [$east yMin] > [$west yMax]} {
                continue
            }
            set blockage [odb::dbBlockage_create $block [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
                [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
            $blockage setSoft
            lappend corridor_blockages $blockage
        }
    }
    puts "global_place: [llength $corridor_blockages] soft blockages in the corridor"
}

# REGIONS
# A grade can hold a unit's cells inside a box during placement, as a
# region that other cells may also use.
foreach {unit area} [grade_setting place_regions {}] {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block region_$unit]
    odb::dbBox_create $region {*}[lmap value $area {expr {round($value * [$block getDbUnitsPerMicron])}}]
    set group [odb::dbGroup_create $region group_$unit]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "global_place: $members cells of $unit held in $area"
}

# GLOBAL PLACEMENT
global_placement -density [grade_setting place_density 0.7] {*}[grade_setting place_modes {-timing_driven -routability_driven}]
foreach blockage $corridor_blockages {
    odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# Ports are buffered once the chains own the scan outputs.
buffer_ports
global_connect

write_stage 3_1_place_gp.odb
