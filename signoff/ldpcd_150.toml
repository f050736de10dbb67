include = ["signoff/ldpcd_150.limits.toml", "signoff/power_sources.toml"]
design = "build/ldpcd_150/design.json"
patience = 4

# The 150 MHz grade: the 140 MHz part's design at a core period of 6.666 ns,
# built by the whole flow in a folder of its own (make grade). The design
# description is the 140 MHz part's with the grade's periods, which make
# grade-source writes.
[vars]
build = "build/ldpcd_150"
start = "build/ldpcd"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpcd_150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpcd_150.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers pass the reset ports straight through, so the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.copy_request", "u_config_crossing.copy_acknowledge",
        "u_config_crossing.status_request", "u_config_crossing.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration copy and the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_config_crossing.core_running", "u_config_crossing.ring_running",
        "u_config_crossing.core_clear", "u_config_crossing.ring_clear"]
reason = "the reset state of each domain, and the sign that it has seen the other stopped with its own half of both handshakes clear, each synchronized into the other domain; a domain runs only once the other has seen it stopped"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.config_staging", "u_config_crossing.staged_valid"]
reason = "staging copy loaded by the ring domain on the request and held still until the core has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.status_staging"]
reason = "status snapshot loaded by the core on the request and held still until the ring domain has seen the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains are stitched after global placement"

# PORTS THAT THE LIMITS LEAVE OPEN
# Clock and reset drivers, the functional ports during scan shift and the chain
# ports in func keep the budgets of their interface, as the SDC sets them.
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 10

# HAND-OFF VIEWS
# Both grades share one abstract, so the chip places either in the same row.
[[rebuilt]]
committed = "views/ldpcd.lef"
built = "$build/views/ldpcd.lef"

[[rebuilt]]
committed = "views/release_1_4_150/ldpcd_*.lib"
built = "$build/views/ldpcd_*.lib"

[[rebuilt]]
committed = "views/release_1_4_150/ldpcd_scan_chains.txt"
built = "$build/views/ldpcd_scan_chains.txt"

# FOOTPRINT
# The grade's layout is new inside the outline, and its ports, pin shapes
# and pin order must be those of the database that the 140 MHz part's ECO
# starts from.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 150 MHz grade takes the place of the 140 MHz part in the chip's row, on the same footprint"
