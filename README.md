# Elwha-LDPCD

Elwha-LDPCD (`ldpcd`) is a hard macro on IHP SG13G2 that decodes a terminated
spatially coupled LDPC code, (3,6)-regular with coupling memory 2 and
256-row circulants, with a window sum-product decoder at 140 MHz. It holds
eight kit SRAMs (six two-port edge banks, two LLR buffers) and about 20,000
standard cells after synthesis. Four instances abut in a row on a receiver
chip, one per proximity-link channel, joined by a register ring that needs no
strap pins.

![Placed layout](runs/place.png)

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow to
GDS are in place, and RTL freeze is declared below. The table gives each
target against the figure measured so far and the run that gave it; the runs
are listed in `runs/README.rst`, open items in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| cycles per iteration | <= 528 | 524 | signoff bench, run `workload` |
| cycles per decided position | <= 2,150 | 2,122 | signoff bench, run `workload` |
| core clock setup, slow corner, 5% OCV | 140 MHz (7.142 ns) | +1.07 ns placed (ideal clocks), +0.44 ns after the clock tree | r04 |
| hold, fast corner | >= 0 | +0.05 ns after the clock tree | r04 |
| core clock insertion delay, slow | <= 2.7 ns | 2.55 ns | r04, scripts/clock_report.tcl |
| core clock skew, macros counted | <= 0.6 ns | 0.39 ns | r04 |
| SRAM clock pin to own registers | <= 0.15 ns | 0.097 ns worst | r04 |
| starting utilization | 53% of the notched core | 47.5% (open) | r02, r04 |
| IR drop | <= 3% per rail | see runs/ | sign-off run |
| DRC, LVS | clean | see runs/ | sign-off run |
| function: bench, coverage, mutants | pass | pass; lines 100%, branches 99.8% | signoff `--only function` |

## RTL freeze

The RTL was frozen at the commit that registered the LLR port ("Register the
LLR port ahead of the loader"). After it, an RTL change needs a reason from a
report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface notes, design review, floorplan, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact reference model, table and case generators |
| tb/ | self-checking top-level testbench |
| tests/ | model cases, unit benches, four-instance ring test, four-state reset test |
| constraints/ | one SDC for the modes `func` and `shift` |
| flow/ | synthesis configuration and the OpenROAD stages |
| signoff/ | sign-off configuration, drop sources, locked limits, open items |
| scripts/ | own checks, the CI driver and the sign-off driver |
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

`make signoff` rebuilds the block to GDS and runs the whole sign-off and the
project's own checks (scan shift through every chain, four-state reset,
clock tree figures, floorplan). It takes hours and runs outside CI.
