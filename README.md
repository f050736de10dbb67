# Elwha-LDPCD

Elwha-LDPCD (`ldpcd`) is a hard macro on IHP SG13G2 that decodes a terminated
spatially coupled LDPC code, (3,6)-regular with coupling memory 2 and
256-row circulants, with a window sum-product decoder at 140 MHz. It holds
eight kit SRAMs (six two-port edge banks, two LLR buffers) and about 26,000
standard cells. Four instances abut in a row on a receiver chip, one per
proximity-link channel, joined by a register ring that needs no strap pins.

![Placed layout](runs/place.png)

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
detailed placement are in place; clock tree, routing and the full sign-off run
are the next work. The table gives every target against the figure measured so
far, with the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| cycles per iteration | <= 528 | 524 | bench `workload` (signoff bench) |
| cycles per decided position | <= 2,150 | 2,122 | bench `workload` (signoff bench) |
| core clock | 140 MHz at slow, 1.08 V, 125 C, OCV 5% | see runs/ | placement |
| ring clock | 25 MHz | see runs/ | placement |
| core clock insertion delay | <= 2.7 ns | not built yet | - |
| core clock skew | <= 0.6 ns | not built yet | - |
| starting utilization | 53% of the notched core | see doc/floorplan.rst | floorplan |
| IR drop | <= 3% per rail | not run yet | - |
| DRC, LVS | clean | not run yet | - |

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface notes, design review table, floorplan |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model, table and case generators |
| tb/ | self-checking top-level testbench |
| tests/ | model cases, unit benches, four-instance ring test, four-state reset test |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | synthesis configuration and the OpenROAD stages |
| signoff/ | sign-off configuration and the locked limits |
| scripts/ | own checks and the CI driver |
| runs/ | table of runs, run records, layout picture and report excerpts |

## Tools

The project needs the `signoff` command, which is the sign-off of this
project, together with OpenROAD-flow-scripts, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3 with NumPy and pytest runs the model.

## Test command

    make ci

It runs the model's self-checks, the unit benches, the four-instance ring
test, the four-state reset test, `signoff run signoff/ldpcd.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its own
constraint and supply checks, the floorplan check and `signoff run --early` on
the placed database. It ends with a line `N passed, N failed`.
