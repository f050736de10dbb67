# Elwha-LDPCD

Elwha-LDPCD (`ldpcd`) is a hard macro on IHP SG13G2 that decodes a terminated
spatially coupled LDPC code, (3,6)-regular with coupling memory 2 and
256-row circulants, with a window sum-product decoder at 140 MHz. It holds
eight kit SRAMs (six two-port edge banks, two LLR buffers) and about 20,000
standard cells after synthesis. Four instances abut in a row on a receiver
chip, one per proximity-link channel, joined by a register ring that needs no
strap pins.

![Routed layout](runs/route.png)

## Status

The design is **not signed off**. The whole flow runs from RTL to GDS, and
the last sign-off run (r05, after the ECO stage) passed every check but
`electrical` and `drc`; those and the starting utilization are listed with
their figures in `signoff/pending`. The table gives each target against the
measured figure and the run that gave it; the runs are in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| cycles per iteration | <= 528 | 524 | r05, signoff bench `workload` |
| cycles per decided position | <= 2,150 | 2,121 | r05, signoff bench `workload` |
| setup, slow corner, 5% OCV, both modes | >= 0 at 7.142 ns | +0.286 ns (r04: -0.179 ns on one endpoint) | r05, signoff `slack` |
| hold, every corner | >= 0 | +0.019 ns (r04: +0.040 ns) | r05, signoff `slack` |
| core clock insertion delay, slow | <= 2.7 ns | 2.43 ns (own script, macros counted) | r04, `scripts/clock_report.tcl` |
| core clock skew, macros counted | <= 0.6 ns | 0.50 ns | r04, `scripts/clock_report.tcl` |
| SRAM clock pin to its own registers | <= 0.15 ns | 0.118 ns worst | r04, `scripts/clock_report.tcl` |
| starting utilization | 53% of the notched core | **47.5% (open)** | r02, r04 |
| IR drop, supply at the TopMetal2 crossings | <= 3% per rail | 0.10% (1.18 mV at 67 mW) | r04, signoff `ir` |
| slew, capacitance, fanout | Liberty limits | **14 slow-corner slew pins over (open)** | r05, signoff `electrical` |
| DRC | clean | **20 TopMetal1 ends off grid (open, fixed in the floorplan script, not rerun)** | r05, signoff `drc` |
| LVS | clean | passes | r05, signoff `lvs` |
| bench, coverage, mutants, gate simulation, equivalence | pass | pass; lines 100%, branches 99.8% | r05 |
| scan shift through every chain | pass | 9 chains, no mismatch | r04, `scripts/scan_shift` |

The figures of r04 and r05 were made with the commits named in their run
records; the floorplan grid fix came after them. Synthesis gives 20,027
cells (18,707 logic cells), against the plan's estimate of 30,000: the phi
tables and the exclusive sums map smaller than planned, and nothing was added
to reach a size. Flat synthesis shares 43 SRAM input registers between two
macros, which breaks the intent of design review finding R9 although the
clock report passes; this is open as well.

## RTL freeze

The RTL was frozen at the commit that registered the LLR port ("Register the
LLR port ahead of the loader"). After it, an RTL change needs a reason from a
report, a review or a failing test. Changes since the freeze:

| change | reason |
|---|---|
| keep attribute on the SRAM wrappers' pin and DOUT registers | design review finding R9: flat synthesis had merged 156 SRAM inputs' registers across wrappers, which the clock report's register trace shows |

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
clock tree figures and each SRAM's own input registers, floorplan, the
hand-off views with the comparison of their Liberty arcs against the block's
own timing, and two abutted instances timed from the views). It takes hours and runs outside CI.
