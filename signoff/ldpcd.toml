include = "signoff/ldpcd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ldpcd/1_synth.v"
odb = "build/ldpcd/6_final.odb"
gds = "build/ldpcd/6_final.gds"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and the chains are stitched after global placement"
