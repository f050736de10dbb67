include = ["signoff/ldpcd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The flow's output folder; another with -D build=FOLDER
[vars]
build = "build/ldpcd"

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
# The committed abstract and models equal the ones that make views rebuilds.
[[rebuilt]]
committed = "views/ldpcd.lef"
built = "$build/views/ldpcd.lef"

[[rebuilt]]
committed = "views/ldpcd_*.lib"
built = "$build/views/ldpcd_*.lib"

[[rebuilt]]
committed = "views/ldpcd_scan_chains.txt"
built = "$build/views/ldpcd_scan_chains.txt"

# FAULTS IN THE PROJECT'S OWN CHECKS
# Each damages one built file or the RTL in the copy, and the check must fail.
[[fault]]
name = "sram_flipped"
build = "openroad -no_init -no_splash -exit tests/faults/sram_flipped.tcl"
command = "env CHECK_DB=build/ldpcd/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "row 2 west u_bank_k2_j0 R0, pins south (expected MX, north)"
needs = ["build/ldpcd/3_place.odb"]

[[fault]]
name = "sram_input_shared"
build = "openroad -no_init -no_splash -exit tests/faults/sram_input_shared.tcl"
command = "env CLOCK_REPORT_STAGE=6_final LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "u_bank_k1_j1.u_macro/A_ADDR[3] is driven by u_bank_k0_j1.read_address_q[3]"
needs = ["build/ldpcd/6_final.odb"]

[[fault]]
name = "scan_flop_bypassed"
build = "python3 tests/faults/scan_flop_bypassed.py build/ldpcd"
command = "scripts/scan_shift --netlist build/ldpcd/6_final.v --chains build/ldpcd/views/ldpcd_scan_chains.txt --work build/ldpcd/scan_shift_fault --report build/ldpcd/reports/scan_shift_fault.rpt"
says = "scan shift: FAIL"
needs = ["build/ldpcd/6_final.v", "build/ldpcd/views/ldpcd_scan_chains.txt"]

[[fault]]
name = "dec_valid_no_reset"
patch = "tests/faults/dec_valid_no_reset.patch"
command = "tests/reset_x/run.sh"
says = "FAIL dec_valid: X or Z"

[[fault]]
name = "model_arc_scaled"
build = "python3 tests/faults/lib_arc_scaled.py build/ldpcd"
command = "env VIEW_CORNER=slow LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/check_models.tcl"
says = "check_models: FAIL dec_valid"
needs = ["build/ldpcd/6_final.odb", "build/ldpcd/5_3_eco_slow.spef", "build/ldpcd/views/ldpcd_slow.lib"]

[[fault]]
name = "shift_model_arc_scaled"
build = "python3 tests/faults/lib_arc_scaled.py build/ldpcd --mode shift --pin scan_en --arc setup --clock ring_clk"
command = "env VIEW_MODE=shift VIEW_CORNER=slow LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/check_models.tcl"
says = "check_models: FAIL scan_en ring_clk setup"
needs = ["build/ldpcd/6_final.odb", "build/ldpcd/5_3_eco_slow.spef", "build/ldpcd/views/ldpcd_shift_slow.lib"]

[[fault]]
name = "shift_model_arc_missing"
build = "python3 tests/faults/lib_arc_removed.py build/ldpcd --mode shift --pin scan_en"
command = "env VIEW_MODE=shift VIEW_CORNER=slow LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/check_models.tcl"
says = "check_models: FAIL scan_en has timed setup paths at core_clk but no arc"
needs = ["build/ldpcd/6_final.odb", "build/ldpcd/5_3_eco_slow.spef", "build/ldpcd/views/ldpcd_shift_slow.lib"]

[[fault]]
name = "pair_ring_hold"
build = "python3 tests/faults/lib_ring_hold.py build/ldpcd"
command = "env VIEW_CORNER=fast LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/abutted_pair.tcl"
says = "abutted_pair: FAIL ring"
needs = ["build/ldpcd/views/ldpcd_fast.lib", "build/ldpcd/views/ldpcd.lef"]

[[fault]]
name = "pair_chain_hold"
build = "python3 tests/faults/lib_ring_hold.py build/ldpcd --mode shift --pin 'scan_in[0]'"
command = "env VIEW_MODE=shift VIEW_CORNER=fast LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/abutted_pair.tcl"
says = "abutted_pair: FAIL chain link, core hold slack"
needs = ["build/ldpcd/views/ldpcd_shift_fast.lib", "build/ldpcd/views/ldpcd_shift.sdc", "build/ldpcd/views/ldpcd.lef"]

[[fault]]
name = "row_ring_pin_moved"
build = "python3 tests/faults/lef_ring_pin_moved.py build/ldpcd"
command = "python3 scripts/row_of_four.py build/ldpcd/views/ldpcd.lef"
says = "FAIL edge 0|1: ring_out_data[5] meets ring_in_data[5]"
needs = ["build/ldpcd/views/ldpcd.lef"]

[[fault]]
name = "pair_chain_load"
build = "python3 tests/faults/lib_load_range.py build/ldpcd --mode shift --pin 'scan_out[0]'"
command = "env VIEW_MODE=shift VIEW_CORNER=slow LDPCD_BUILD=build/ldpcd NUM_CORES=8 openroad -no_init -no_splash -exit scripts/abutted_pair.tcl"
says = "abutted_pair: FAIL chain link, core load on u_west/scan_out[0]"
needs = ["build/ldpcd/views/ldpcd_shift_slow.lib", "build/ldpcd/views/ldpcd_shift.sdc", "build/ldpcd/views/ldpcd.lef"]
