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

Release 1.2 (below) is signed off by run r16: one `make signoff` from a clean
checkout of commit bc10ee6 with an empty build folder, at 8 threads, printed
`SIGNOFF PASS ldpcd: 32 passed` for release 1.1's database and
`SIGNOFF PASS ldpcd_saturation: 32 passed` for the ECO built on it, and all
26 project steps passed. `signoff run signoff/ldpcd_saturation.toml
--release` on r16's build passed. Release 1.3, the 150 MHz grade, passed
sign-off on a build of its own (run r20) but has had no release run, so it is
not signed off; `signoff/pending` lists what is open. The table gives release 1.1's targets against the
measured figure and the run that gave it (r13, whose database r14 and r16
rebuilt byte for byte); the ECO's table is under Release 1.2, and the runs
are in `runs/README.rst`.

| target | limit | measured | run |
|---|---|---|---|
| cycles per iteration | <= 528 | 524 | r13, signoff bench `workload` |
| cycles per decided position | <= 2,150 | 2,121 | r13, signoff bench `workload` |
| setup, slow corner, 5% OCV, both modes | >= 0 at 7.142 ns (func), 40 ns (shift) | +0.512 ns | r13, signoff `slack` |
| hold, every corner | >= 0 | +0.050 ns | r13, signoff `slack` |
| core clock insertion delay, slow | <= 2.7 ns | 2.326 ns (own script, macros counted) | r13, `scripts/clock_report.tcl` |
| core clock skew, macros counted | <= 0.6 ns | 0.341 ns | r13, `scripts/clock_report.tcl` |
| SRAM clock pin to its own registers | <= 0.15 ns | 0.075 ns worst; every SRAM input from its own wrapper | r13, `scripts/clock_report.tcl` |
| starting utilization | 53% of the notched core, within one point | 53.2% | r13, `scripts/check_floorplan.tcl` on the placed database |
| die area | <= 2,600,000 um2 | 2,587,200 um2 (1,680 x 1,540 um) | r13, signoff `goals` |
| IR drop, supply at the TopMetal2 crossings | <= 3% per rail | 0.10% (1.26 mV at 67.4 mW) | r13, signoff `ir` |
| slew, capacitance, fanout | Liberty limits | pass | r13, signoff `electrical` |
| DRC, LVS, antennas | clean | pass | r13, signoff `drc`, `lvs`, `antenna` |
| bench, coverage, mutants, gate simulation, equivalence | pass | pass; lines 100%, branches 99.8%, mutants 100% and 90% | r13 |
| scan shift through every chain, from the delivered chain description | pass | 9 chains, 4,347 flops, no mismatch | r13, `scripts/scan_shift` |
| four-state reset | no unknown control output | pass | r13, `tests/reset_x/run.sh` |
| Liberty port arcs against the block, func and shift models | within 5%, three corners | worst 0.08% slow, 0.05% typ, 0.49% fast in both modes | r13, `scripts/check_models.tcl` |
| scan_en in shift, 16 ns budget against each clock | setup and hold >= 0, slow and fast | 4,379 endpoints; setup +17.986 ns (slow), hold +0.198 ns (fast) | r13, `scripts/scan_en_timing.tcl` |
| two abutted instances from the views | ring and port budgets met | pass; ring link setup +31.7 ns, hold +0.38 ns (fast) | r13, `scripts/abutted_pair.tcl` |
| two abutted instances in shift, from the shift models | scan budgets met, chain link holds at fast | pass; with the unbuffered link of r13 hold +0.536 ns; with the buffered link of the integration notes +0.406 ns (r14, r16) | r13, r16, `scripts/abutted_pair.tcl` |
| four instances in a row from the LEF | pins meet, nothing enters a neighbour or the notch | 78 of 78 items | r13, `scripts/row_of_four.py` |

Synthesis gives 20,451 cells (19,090 logic cells), against the plan's
corrected estimate of about 20,000; nothing was added to reach a size.

## Releases

### Release 1.3: the 150 MHz grade

Release 1.3 is a speed grade of release 1.2: the same function, outline,
notch, pins and pin order at a core clock of 150 MHz (6.666 ns), which the
chip places in the same row as the 140 MHz part. Every other target of the
specification stays as it is. Release 1.2 (release 1.1's masks with the
ECO) stays as it is, and `make signoff` still builds it.

![Routed layout of the 150 MHz grade](runs/r20/grade_route.png)

- The grade implements release 1.2's sources (the copy that
  `make eco-source` writes) with no change of function. `make grade` runs
  the whole flow from synthesis at 6.666 ns in `build/ldpcd_150`, at 6
  threads, with the constraints `constraints/ldpcd_150.sdc` and the settings
  by stage in `flow/grade_150.tcl`. The flow's stages read the grade's
  settings and keep the release's own values where the grade sets none, so
  release 1.1 and the ECO come out byte for byte as before.
- The budgets at 6.666 ns are derived in the specification (150 MHz grade)
  from release 1.1's routed database, and the plan for each cause is in the
  floorplan notes. The design review of that plan added G1 to G8.
- Routing, not timing, limited the grade: its first global route overflowed
  (run record r17). The grade moves stray clock leaf buffers back to their
  sinks, splits clock nets over the fanout limit, and gives global route
  about twice the release's Metal2 and Metal3 capacity.
- The grade's build repeats exactly at 6 threads: two builds of commit
  35ba564 gave equal 6_final.def files (run record r20). Before that commit
  the clock tree ordered some nets by odb handle, so r18 and r19 differed.
- The flow's constraints time the test controls as the sign-off modes do:
  scan_en gets the shift budget at the ring_clk registers, where release
  1.2's flow bounded it at one core period.
- `signoff/ldpcd_150.toml` signs the grade off with the locked limits of the
  grade, a `[frozen]` table on release 1.1's database that keeps the ports,
  pins, pin order and outline, and `[[rebuilt]]` checks of the LEF against
  `views/ldpcd.lef` and of the grade's Liberty (func and shift, three
  corners) and chain description against `views/release_1_3/`. The committed
  grade views come from build A of r20.

| target | limit | measured | commit, run |
|---|---|---|---|
| cycles per decided position | <= 2,150 | 2,123 | 35ba564, r20 build A, signoff bench `workload` |
| setup, slow corner, 5% OCV, both modes | >= 0 at 6.666 ns (func), 40 ns (shift) | +0.260 ns (func), +0.718 ns (shift) | 35ba564, r20 build A, signoff `slack` |
| hold, every corner | >= 0 | +0.051 ns | 35ba564, r20 build A, signoff `slack` |
| core clock insertion delay, slow | <= 2.7 ns | 2.385 ns | 35ba564, r20 build A, `scripts/clock_report.tcl` |
| core clock skew, macros counted | <= 0.6 ns | 0.293 ns | 35ba564, r20 build A, `scripts/clock_report.tcl` |
| starting utilization | 53% of the notched core, within one point | 53.4% | 35ba564, r20 build A', `scripts/check_floorplan.tcl` |
| die area, ports, pins, pin order | release 1.1's | equal; LEF byte-equal | 35ba564, r20 build A, signoff `frozen`, `rebuilt` |
| IR drop | <= 3% per rail | 0.10% (1.19 mV at 73.2 mW) | 35ba564, r20 build A, signoff `ir`, `power` |
| DRC, LVS, antennas, electrical | clean | pass | 35ba564, r20 build A, signoff |
| bench, coverage, mutants, gate simulation, equivalence | pass | pass | 35ba564, r20 build A, signoff |
| scan shift through every chain | pass | 9 chains, no mismatch | 35ba564, r20 build A', `scripts/scan_shift` |
| Liberty port arcs against the block, func and shift | within 5%, three corners | pass, largest difference 0.23% | 35ba564, r20 build A', `scripts/check_models.tcl` |
| two abutted instances, four in a row | pass | pass; ring hold +0.396 ns with 0.3 ns skew; 78 of 78 items | 35ba564, r20 build A', `scripts/abutted_pair.tcl`, `scripts/row_of_four.py` |

Release 1.3 is not signed off by a release run. On build A of r20,
`signoff run signoff/ldpcd_150.toml --record` printed
`SIGNOFF PASS ldpcd_150: 31 passed; not applicable: levels, faults, record`
and wrote the grade's rows of `runs/signoff.csv`. One `make signoff` from a
clean checkout, followed by `--release`, has not been run since that
change. The grade's model, pair, row and scan_en checks passed on build A'
of r20. `signoff/pending` lists what is open.
Release 1.1 gave `SIGNOFF PASS ldpcd: 32 passed` in r19 and came out byte for
byte as before in r19 and r20.

### Release 1.2

Release 1.2 adds the register SATURATED (ring address 0x1E): the number of
channel LLRs taken at the LLR port with the codes +31, -31 or -32, which the
demodulator's gain control needs, counted since the last core reset and
read through the status snapshot. The masks of release 1.1 are taken as
frozen except for the cells that the change needs, so the change is an ECO
on release 1.1's routed database, and release 1.1's RTL, constraints and
flow are unchanged:

- `eco/saturation/` holds the change as four patches (RTL, model, cases,
  bench), which `make eco-source` applies to a copy in the build folder.
  The specification, the interface notes (register table, Where requests
  meet) and the design review (S1 to S11) state release 1.2.
- `make eco` builds release 1.1, synthesizes the patched copy with the
  flow's settings, and runs `eco/edit.tcl` on a copy of release 1.1's
  `6_final.odb`: the changed registers are found on netlists without ABC,
  their cones copied from the mapped netlist with dead gates removed (the
  edit stops on any start cell that the cone comparison does not let go,
  `reports/eco_may_remove.txt`), the new flops made scan flops in a chain
  of their own clock, hung on the clock tree within the fanout limit of 8,
  placed in free sites with every start cell held, and routed
  incrementally. `eco/extract.tcl` and `eco/repair.tcl` extract and repair
  with buffers only, and the flow's final stage writes the GDS. A database
  is saved after each step.
- `signoff/ldpcd_saturation.toml` signs the ECO off with the same locked
  limits, a `[frozen]` table on release 1.1's database (ports, pins, pin
  order, outline, placement, clock tree) and bounds on the cells added,
  removed, moved and resized and the nets rerouted.
- Release 1.2's Liberty (func and shift, three corners) and chain
  description are in `views/release_1_2/`. Its LEF equals release 1.1's byte
  for byte, so the chip places the four instances unchanged. The ring
  chain grows from 878 to 894 flops.
- `check-pair` in shift now joins the chains as the chip can route them,
  with one sg13g2_buf_4 per chain at the notch, and fails on slew or load
  past the kit's limits or the model's tables (integration notes, Chaining
  instances).

The ECO was developed in run r15 (eleven attempts, each with its cause) and
repeated by `make signoff` in run r16; the table below gives the ECO's
figures.

| target | limit | release 1.2 (ECO) | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS ldpcd_saturation: 32 passed`; `--release` passed | r16 |
| cycles per iteration / per decided position | <= 528 / <= 2,150 | 524 / 2,121 | r16, signoff bench `workload` |
| setup, slow corner, 5% OCV, both modes | >= 0 | +0.470 ns | r16, signoff `slack` |
| hold, every corner | >= 0 | +0.041 ns | r16, signoff `slack` |
| core clock insertion delay / skew, slow | <= 2.7 / <= 0.6 ns | 2.326 / 0.334 ns | r16, `scripts/clock_report.tcl` |
| SRAM clock pin to its own registers | <= 0.15 ns | pass, every SRAM input from its own wrapper | r16, `scripts/clock_report.tcl` |
| frozen against release 1.1 | ports, pins, pin order, outline, placement, clock tree | pass; 0 cells moved, 0 resized | r16, signoff `frozen` |
| cells removed / added, nets rerouted | <= 309 / <= 599 / <= 2,200 (from the resynthesis) | 309 / 580 / 1,818 | r16, signoff `goals` |
| equivalence with the resynthesized patched netlist | pass | pass | r16, signoff `equiv` |
| DRC, LVS, antennas, IR drop, electrical | clean, <= 3% | pass | r16 |
| bench, coverage, mutants, gate simulation on the patched copy | pass | pass; one survivor, proved unobservable by `tests/proofs` | r16 |
| LEF | byte-equal to release 1.1 | equal | r16, signoff `rebuilt` |
| Liberty port arcs against the block, func and shift | within 5%, three corners | worst 0.05% | r16, `scripts/check_models.tcl` |
| scan shift through every chain | pass | 9 chains, 4,400 flops, ring chain 894 | r16, `scripts/scan_shift` |
| scan_en in shift | setup and hold >= 0 | 3,509 and 923 endpoints; hold +0.198 ns (fast) | r16, `scripts/scan_en_timing.tcl` |
| two abutted instances, func and shift | budgets met, chain link judged | pass; chain link hold +0.413 ns at fast, worst slew 0.651 ns, scan_out load 0.101 pF | r16, `scripts/abutted_pair.tcl` |
| four instances in a row, four-state reset, floorplan | pass | pass | r16 |

Release 1.1 stays buildable from its commit, and `make signoff` builds it
first, as the ECO's start: r14 rebuilt it byte for byte.

### Release 1.1

Release 1.1 is commit 4e1acd8, the database of run r13 and the hand-off views
in `views/`. The figures above come from r13 at that commit. Release 1.0
gave the chip no way to time or test the four instances in scan test; 1.1
adds that, and changes neither the RTL, nor the functional constraints, nor
the layout:

- Shift constraints. In `shift` only scan_mode is held at 1 by case
  analysis. scan_en is a timed input with the 16 ns budget of the scan
  ports, against core_clk and against ring_clk, since the tester gives it to
  the registers of both clocks in one 40 ns cycle, each clock from its own
  pin. The switch between shift and capture is now timed at 4,379
  endpoints, setup at slow and hold at slow and fast; release 1.0 timed
  none of them. Run r12 records the three forms that were tried.
- Test-mode models. `make views` also writes `ldpcd_shift_{slow,typ,fast}.lib`
  from the shift constraints, one corner a session, with arcs for scan_en,
  scan_in, scan_out and the functional ports at the 40 ns shift clocks.
  `scripts/check_models.tcl` compares all six models with the block's own
  timing, and fails on a port that has a timed path and no arc.
- Chain description. `views/ldpcd_scan_chains.txt` gives each of the nine
  chains with its ports, clock, edge, length and flops in shift order. It is
  traced from the final database, compared with the committed copy by
  sign-off, and `scripts/scan_shift` simulates the chains as this file gives
  them.
- Checks. `make check-pair` also times two abutted instances in shift from
  the shift models, with a chain link from one instance's scan_out to the
  next one's scan_in; `make check-scan-en` times scan_en at every corner.
  Planted faults cover a shift model arc that is scaled or missing, a chain
  link hold miss and a bypassed scan flop.
- Documents. The specification's timing section gives scan_en and scan_mode
  per mode and the exception table recounted on the release database; the
  integration notes have a Test mode section (tester sequence, chains,
  models per mode, what scan does not reach, including that the block gives
  no memory test).

The delivered `ldpcd_shift.sdc` grew from 47 KB to 328 KB, because the
bounds between the clocks in shift list their registers one by one.

### Release 1.0

Release 1.0 is commit d1f74bd, the database of run r11 (which rebuilt the
closure database r09c exactly) and the views committed there.
`signoff run --release` on r09c gave `SIGNOFF PASS ldpcd: 32 passed`. It
stays buildable from that commit with `make signoff`; it was not rebuilt for
release 1.1, but r12 and r13 rebuilt its layout from release 1.1's
constraints (run record r12).

## RTL freeze

The RTL was frozen at the commit that registered the LLR port ("Register the
LLR port ahead of the loader"). After it, an RTL change needs a reason from a
report, a review or a failing test. Changes since the freeze:

| change | reason |
|---|---|
| keep attribute on the SRAM wrappers' pin and DOUT registers | design review finding R9: flat synthesis had merged 156 SRAM inputs' registers across wrappers, which the clock report's register trace shows |
| llr_ready from a flop, with a skid register behind the LLR port register; dec_last from a flop of its own | the model check of run r08: both outputs were combinational from several registers, so the Liberty arcs missed the block's early clock-to-output (llr_ready 5.81 ns in the model against 3.10 ns in the block at the slow corner, dec_last by 14 %) |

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
| signoff/ | sign-off configurations (`ldpcd` for release 1.1's database, `ldpcd_saturation` for release 1.2's ECO), drop sources, locked limits, the ECO's generated `[frozen]` table |
| scripts/ | own checks, the CI driver and the sign-off driver |
| runs/ | table of runs, run records, layout picture and report excerpts |
| views/ | hand-off LEF, Liberty for func and shift (slow, typical, fast) and the scan chain description, generated by `make views` from the final database and compared with each rebuild by sign-off; `views/release_1_2/` holds release 1.2's Liberty and chain description (its LEF is release 1.1's) |
| eco/ | the functional ECO: the netlist comparison, the ECO's OpenROAD sessions and make rules, and the patches of each change (`eco/saturation/`) |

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
the placed database. For release 1.2 it also applies the ECO's patches to a
copy (`make eco-source`), runs the copy's model tests and `signoff run
signoff/ldpcd_saturation.toml --only lock,design,bench,coverage,mutants` on
it. For release 1.3 it writes the grade's design description
(`make grade-source`), runs `signoff run signoff/ldpcd_150.toml --only
lock,design,bench` (the bench at 6.666 ns), and runs the grade's flow through
placement at 6 threads in the background, with its constraint and supply
checks in every mode, the floorplan check and `signoff run --early` on the
grade's placed database. The grade's coverage and mutants are those of
release 1.2's design at another clock, and they run in `make signoff`. The
independent steps run in six lanes side by side, each step with its own log
in `build/ci/`, and a step that leaves no verdict counts as failed. It ends
with a line `N passed, N failed`.

`make signoff` rebuilds the block to GDS and runs the whole sign-off and the
project's own checks: scan shift through every chain, four-state reset,
clock tree figures and each SRAM's own input registers, the floorplan on the
placed and on the final database, the hand-off views with the comparison of
their Liberty arcs against the block's own timing, two abutted instances
timed from the views in func and in shift, scan_en timed in shift at every
corner, four instances placed in a row from the LEF, and the reset mutant
proofs. It then makes release 1.2's ECO on that database (`make eco`) and
runs the ECO's sign-off and the same checks on the ECO's database, the
four-state test and the proofs on the patched copy. The 150 MHz grade's
flow (`make grade`, 6 threads) runs beside release 1.1's from the start, and
the grade gets its sign-off and the same checks on its own database. It
takes more than four hours (the grade's flow alone took 3.2 to 3.4 hours
in r19 and r20) and runs outside CI.
`make views` alone builds the hand-off views (GDS, LEF, Liberty for each
mode and SPEF at three corners, netlist, SDC by mode, pin order, scan chain
description) from the final database; the
integration notes describe them. `make proofs` proves the two mutants that no
bench run can kill equivalent to the RTL (tb/README.rst, Surviving mutants).

A flow stage is redone when the content of its inputs changes, not their
dates. Each stage depends on a stamp in `build/ldpcd/stamps/` with the SHA-256
of its scripts, constraints, RTL and configuration and the settings that
change the result (`NUM_CORES`, `LDPCD_RTL`, `LDPCD_SDC`, `FLOW_HOME`,
`PDK_ROOT`, `ABC_AREA`, `SYNTH_HIERARCHICAL`, and for a grade `LDPCD_GRADE`
with its synthesis period). A stamp gets a new date only
when its content changes, and its stage and every later stage are then
redone. Touching a file rebuilds nothing, and a build folder restored with its
dates kept (`tar`, `cp -a`) beside a fresh checkout is reused up to the first
stage whose stamp differs. A call with another `NUM_CORES` redoes the flow
from synthesis. A build folder without stamps is redone in full, unless
`make flow-stamps` is run on it first with the build's own settings. That
dates each new stamp like its newest input, so it trusts the dates once, as
the date rules did. Note that `make -n` and `make -q` also write the stamps,
so a dry run after an edit that is later undone still redoes that stage.
Tool versions, the kit's files and the Makefile's recipes are not in the
stamps, so we run `make flow-clean` after changing any of them.
