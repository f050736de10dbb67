include = ["signoff/ldpcd.limits.toml", "signoff/power_sources.toml", "signoff/ldpcd_saturation_frozen.toml"]
design = "build/saturation/source/design.json"
patience = 4

# The 140 MHz part: the LLR saturation count, made as an ECO on the routed
# database of the sources without it (eco/saturation, make eco). The design
# is the patched copy of the sources that make eco-source writes.
[vars]
build = "build/saturation"
start = "build/ldpcd"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpcd.sdc"]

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
# Every part shares one abstract, so the chip places any of them in the
# same row.
[[rebuilt]]
committed = "views/ldpcd.lef"
built = "$build/views/ldpcd.lef"

[[rebuilt]]
committed = "views/release_1_4/ldpcd_*.lib"
built = "$build/views/ldpcd_*.lib"

[[rebuilt]]
committed = "views/release_1_4/ldpcd_scan_chains.txt"
built = "$build/views/ldpcd_scan_chains.txt"

# FROZEN
# The [frozen] table is in the included ldpcd_saturation_frozen.toml, which
# make eco-frozen writes from the start cells that the cone comparison lets go
# (eco_may_remove.txt, found on the start's netlist before the edit). The
# bounds follow the resynthesis (run record r21, run r24): the cone
# comparison gives 53 registers, 466 gates and 16 tie cells, and lets 262
# start cells go, exactly the ones that the edit removes. Added cells may
# exceed the 535 by the 6 leaf buffers and one repair buffer or diode per new
# flop. Rerouted nets are bounded by the 1,473 pins that the cones connect,
# two nets per stitched flop, two per leaf buffer, two per pin moved to a
# buffered copy of its net (277) and two per repair cell (24).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 262

[[goal]]
figure = "cells_added"
max = 594

[[goal]]
figure = "nets_rerouted"
max = 2200

# FAULTS IN THE ECO'S OWN CHECKS
# The edit runs up to its cones, and its removals must stay among the start
# cells that the cone comparison lets go (eco_may_remove.txt).
[[fault]]
name = "eco_sweep_live_cell"
build = "python3 tests/faults/eco_sweep_live_cell.py"
command = "env LDPCD_BUILD=build/saturation NUM_CORES=4 ECO_PREFIX=eco_saturation_ ECO_EDIT_LAST=cones ECO_START_NETLIST=build/ldpcd/1_synth.v ECO_START_FINAL=build/ldpcd/6_final.v openroad -no_init -no_splash -exit eco/edit.tcl"
says = "eco: 551 removed start cells are not in eco_may_remove.txt"
needs = ["build/saturation/eco_0_start.odb", "build/saturation/1_synth.v", "build/saturation/eco_start_generic.v",
         "build/saturation/eco_generic.v", "build/ldpcd/1_synth.v", "build/ldpcd/6_final.v"]
