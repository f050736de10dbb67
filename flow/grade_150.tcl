# CLOCK TREE
# The tree builder left leaf buffers of the south region up to 270 um from
# their sinks, legalized into channel 1 across macro row 4, for example
# "clkbuf_leaf_36_core_clk_channel_0_east_regs n=8 at (1117,678) sinks
# (1120,410)"; each such wire runs round the macro through the corridor.
dict set ::grade_settings cts_leaf_to_sinks 100

# It also left clock nets over the fanout limit of 8: "Maximum degree: 33"
# at global route, clknet_0_core_clk_channel_0_west with 32 loads, and the
# status and snapshot gates with 16 each.
dict set ::grade_settings cts_split_fanout 1

# GLOBAL ROUTE
# With the release's adjustments (0.65, 0.5, 0.15, 0.15) the grade's global
# route ended with "Total 896" overflow after 100 extra iterations, also with
# a lower placement density, soft blockages in the corridor and a looser
# corridor. These give Metal2 and Metal3 about twice the release's capacity,
# and global route ends without overflow after 5 extra iterations.
dict set ::grade_settings route_layer_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.1 Metal5 0.1}
