# Speed grade: core clock 150 MHz, every other target as for the 140 MHz part.
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.666

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.0]

# LLR INPUT
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

# DECODED OUTPUT
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

# RING
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# SCAN
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_iteration"
max = 528

[[goal]]
figure = "bench_cycles_per_position"
max = 2150

# OUTLINE
# The 150 MHz grade keeps the outline and pins of the 140 MHz part, so the
# chip places either grade in the same row.
[[goal]]
figure = "die_area_um2"
max = 2600000
