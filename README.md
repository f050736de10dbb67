# Elwha-LDPCD

Elwha-LDPCD (`ldpcd`) is a hard macro on IHP SG13G2 that decodes a terminated
spatially coupled LDPC code, (3,6)-regular with coupling memory 2 and
256-row circulants, with a window sum-product decoder at 140 MHz. It holds
eight kit SRAMs (six two-port edge banks, two LLR buffers) and about 20,000
standard cells after synthesis. Four instances abut in a row on a receiver
chip, one per proximity-link channel, joined by a register ring that needs no
strap pins.

![Routed layout of the 140 MHz part](runs/r21/route_140.png)

## Status

Release 1.4 (below) is signed off. In run r25, `make signoff` from a clean
checkout of commit 004de12, with an empty build folder, built both parts
(the 140 MHz part's flow and ECO at 8 threads, the grade's flow beside them
at 6), ran the project's own steps and the sign-off command on all three
databases, and printed `39 passed, 0 failed` in 119 min, with
`SIGNOFF PASS ldpcd: 32 passed` for the start database,
`SIGNOFF PASS ldpcd_saturation: 33 passed` and
`SIGNOFF PASS ldpcd_150: 32 passed`. It rebuilt r24's three databases
byte for byte. With the pending list empty, `signoff run --release` on that
build gave `SIGNOFF PASS ldpcd_saturation: 33 passed` and
`SIGNOFF PASS ldpcd_150: 32 passed`. Nothing is
pending. The tables give each part's targets against the measured figure
and the run that gave it; the runs are in `runs/README.rst`.

The 140 MHz part (the ECO's database, `build/saturation`):

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS ldpcd_saturation: 33 passed` with `--release` | r25, `signoff run --release` |
| cycles per iteration / per decided position | <= 528 / <= 2,150 | 524 / 2,121 | r25, signoff bench `workload` |
| setup, slow corner, 5% OCV | >= 0 at 7.142 ns (func), 40 ns (shift) | +0.260 ns (func), +0.019 ns (shift, the reset recovery of the ECO's flops) | r25, signoff `slack` |
| hold, every corner | >= 0 | +0.050 ns | r25, signoff `slack` |
| core clock insertion delay / skew, slow | <= 2.7 / <= 0.6 ns | 2.344 / 0.474 ns | r25, `scripts/clock_report.tcl` |
| SRAM clock pin to its own registers | <= 0.15 ns | 0.063 ns worst; every SRAM input from its own wrapper | r25, `scripts/clock_report.tcl` |
| starting utilization | 53% of the notched core, within one point | 53.2% (start database) | r25, `scripts/check_floorplan.tcl` |
| die area | <= 2,600,000 um2 | 2,587,200 um2 (1,680 x 1,540 um) | r25, signoff `goals` |
| frozen against the start database | ports, pins, pin order, outline, placement, clock tree | pass; 0 cells moved, 0 resized | r25, signoff `frozen` |
| cells removed / added, nets rerouted | <= 262 / <= 594 / <= 2,200 (from the resynthesis) | 262 / 565 / 1,888 | r25, signoff `goals` |
| IR drop | <= 3% per rail | 0.10% (1.21 mV at 68.9 mW) | r25, signoff `ir`, `power` |
| slew, capacitance, fanout; DRC, LVS, antennas | clean | pass | r25, signoff |
| bench, coverage, mutants, gate simulation, equivalence | pass | pass; lines 100%, branches 99.8%, mutants 100% and 95% | r25, signoff |
| scan shift through every chain | pass | 9 chains, 4,406 flops, no mismatch | r25, `scripts/scan_shift` |
| Liberty port arcs against the block, func and shift | within 5%, three corners | largest difference 0.05% | r25, `scripts/check_models.tcl` |
| scan_en in shift, 16 ns budget against each clock | setup and hold >= 0, slow and fast | setup +16.395 ns (slow), hold +0.270 ns (fast) | r25, `scripts/scan_en_timing.tcl` |
| two abutted instances, func and shift | budgets met, chain link judged | ring hold +0.322 ns with 0.3 ns skew; chain links +0.409 and +0.471 ns at fast | r25, `scripts/abutted_pair.tcl` |
| four instances in a row, four-state reset | pass | 78 of 78 items; pass | r25, `scripts/row_of_four.py`, `tests/reset_x` |
| LEF | byte-equal to `views/ldpcd.lef` | equal | r25, signoff `rebuilt` |

The 150 MHz grade (`build/ldpcd_150`):

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS ldpcd_150: 32 passed` with `--release` | r25, `signoff run --release` |
| cycles per iteration / per decided position | <= 528 / <= 2,150 | 524 / 2,123 | r25, signoff bench `workload` |
| setup, slow corner, 5% OCV | >= 0 at 6.666 ns (func), 40 ns (shift) | +0.257 ns (func), +1.258 ns (shift) | r25, signoff `slack` |
| hold, every corner | >= 0 | +0.050 ns | r25, signoff `slack` |
| core clock insertion delay / skew, slow | <= 2.7 / <= 0.6 ns | 2.343 / 0.268 ns | r25, `scripts/clock_report.tcl` |
| SRAM clock pin to its own registers | <= 0.15 ns | 0.045 ns worst; every SRAM input from its own wrapper | r25, `scripts/clock_report.tcl` |
| starting utilization | 53% of the notched core, within one point | 53.4% | r25, `scripts/check_floorplan.tcl` |
| die area, ports, pins, pin order | the 140 MHz part's | equal; LEF byte-equal | r25, signoff `frozen`, `rebuilt` |
| IR drop | <= 3% per rail | 0.10% (1.17 mV at 73.4 mW) | r25, signoff `ir`, `power` |
| DRC, LVS, antennas, electrical | clean | pass | r25, signoff |
| bench, coverage, mutants, gate simulation, equivalence | pass | pass; lines 100%, branches 99.8%, mutants 100% and 95% | r25, signoff |
| scan shift through every chain | pass | 9 chains, 4,406 flops, no mismatch | r25, `scripts/scan_shift` |
| Liberty port arcs against the block, func and shift | within 5%, three corners | largest difference 0.09% | r25, `scripts/check_models.tcl` |
| scan_en in shift, 16 ns budget against each clock | setup and hold >= 0, slow and fast | setup +17.154 ns (slow), hold +0.326 ns (fast) | r25, `scripts/scan_en_timing.tcl` |
| two abutted instances, func and shift | budgets met, chain link judged | ring hold +0.485 ns with 0.3 ns skew; chain links +0.477 and +0.409 ns at fast | r25, `scripts/abutted_pair.tcl` |
| four instances in a row, four-state reset | pass | 78 of 78 items; pass | r25, `scripts/row_of_four.py`, `tests/reset_x` |

Synthesis gives 20,423 cells for the 140 MHz part's start database, and
20,655 for its patched copy and 20,655 for the grade, against the plan's corrected estimate of about 20,000;
nothing was added to reach a size.

## Releases

### Release 1.4: the reset handshake mend, in both parts

Release 1.4 mends the crossing between the two clock domains in both
delivered parts, the 140 MHz part and the 150 MHz grade. Their function,
outline, notch, pins, pin order and abstract stay as they were.

- A core reset shorter than about one ring period could let the ring
  capture a status staging that changed less than a nanosecond before the
  capture edge, so a read could mix counts from before and after the reset.
  The ring learnt of a core reset only through its synchronizer of the
  core's running state, which such a pulse can pass unseen, while the core
  started its half of the handshake again as soon as its own synchronizers
  refilled. In `rtl/ldpcd_config_crossing.sv` a domain now starts running
  only after the other domain has seen it stopped and cleared its own half
  of both handshakes, which the other domain signals through a second
  synchronizer (`core_clear`, `ring_clear`). This serves both handshakes
  and does not rest on the ratio of the clocks.
- The crossing's unit testbench sweeps short resets across both handshakes
  (`tests/unit/crossing_reset_sweep_tb.sv`, in `tests/unit/run_ring.sh`).
  On the crossing before the mend it tears about 490 of 1,687 core pulses
  at 7.142 and 40 ns, and 190 of 2,198 ring pulses with a 40 ns core clock;
  after it none (run record r21).
- Scan capture gives one clock per tester cycle, core_clk first, never both
  in one cycle (integration notes, Test sequence). The hold false paths
  between the clocks rest on that sequence in shift, and their reasons in
  the constraints and the specification say so.
- Both parts are new layouts from the whole flow. The 140 MHz part is built
  as before: the sources without the saturation count go through the flow,
  and `make eco` adds the count on that routed database. The grade goes
  through the flow from synthesis at 6.666 ns. The clock tree and global
  route settings that the grade needed in release 1.3 now serve every part,
  since the 140 MHz part's global route overflowed in the same way. The
  flow's ECO rounds also take nets over a driver's capacitance limit. The
  saturation ECO's repair buffers nets over the fanout limit, and its setup
  buffering ends with a log line where the resizer meets RSZ-0074 (run
  record r21).
- Views: `views/release_1_4/` holds the 140 MHz part's Liberty and chain
  description, `views/release_1_4_150/` the grade's, and `views/ldpcd.lef`
  is the abstract of both, unchanged. `views/ldpcd_*.lib` and
  `views/ldpcd_scan_chains.txt` are those of the database that the ECO
  starts from, which sign-off of that database compares.

### Release 1.3: the 150 MHz grade

Release 1.3 is commit 7c39806: the grade's design, outline and pins at
6.666 ns, with its views of run r20 in `views/release_1_3/` at that commit.
It passed sign-off on build A of r20 (`SIGNOFF PASS ldpcd_150: 31 passed`)
but had no release run before release 1.4 replaced it. The grade's budgets
are derived in the specification (150 MHz grade) and its floorplan causes
in the floorplan notes.

### Release 1.2

Release 1.2 is commit bc10ee6, signed off by run r16. It adds the register
SATURATED (ring address 0x1E): the number of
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
- `make eco` builds the sources without the change (release 1.1's, and
  from release 1.4 those with the mended crossing), synthesizes the patched
  copy with the flow's settings, and runs `eco/edit.tcl` on a copy of that
  build's `6_final.odb`: the changed registers are found on netlists without ABC,
  their cones copied from the mapped netlist with dead gates removed (the
  edit stops on any start cell that the cone comparison does not let go,
  `reports/eco_may_remove.txt`), the new flops made scan flops in a chain
  of their own clock, hung on the clock tree within the fanout limit of 8,
  placed in free sites with every start cell held, and routed
  incrementally. `eco/extract.tcl` and `eco/repair.tcl` extract and repair
  with buffers only, and the flow's final stage writes the GDS. A database
  is saved after each step.
- `signoff/ldpcd_saturation.toml` signs the ECO off with the same locked
  limits, a `[frozen]` table on the start database (ports, pins, pin order,
  outline, placement, clock tree) and bounds on the cells added, removed,
  moved and resized and the nets rerouted.
- Release 1.2's Liberty (func and shift, three corners) and chain
  description were in `views/release_1_2/` up to commit 7c39806. Its LEF
  equals release 1.1's byte for byte, so the chip places the four instances
  unchanged. The ring chain grows from 878 to 894 flops.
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

Releases 1.1 and 1.2 stay buildable from commit 7c39806, where
`make signoff` builds release 1.1 first as the ECO's start (r14, r19 and
r20 rebuilt it byte for byte).

### Release 1.1

Release 1.1 is commit 4e1acd8, the database of run r13 and the hand-off views
in `views/` at that commit, with the figures of run record r13. Release 1.0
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
| signoff/ | sign-off configurations (`ldpcd` for the database that the ECO starts from, `ldpcd_saturation` for the 140 MHz part, `ldpcd_150` for the 150 MHz grade), drop sources, locked limits, the ECO's generated `[frozen]` table |
| scripts/ | own checks, the CI driver and the sign-off driver |
| runs/ | table of runs, run records, layout picture and report excerpts |
| views/ | hand-off LEF of every part; Liberty for func and shift (slow, typical, fast) and the scan chain description of the 140 MHz part (`views/release_1_4/`), of the grade (`views/release_1_4_150/`) and of the ECO's start database (`views/`), generated by `make views` from each final database and compared with each rebuild by sign-off |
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
the placed database. For the 140 MHz part it also applies the ECO's patches
to a copy (`make eco-source`), runs the copy's model tests and `signoff run
signoff/ldpcd_saturation.toml --only lock,design,bench,coverage,mutants` on
it. For the 150 MHz grade it writes the grade's design description
(`make grade-source`), runs `signoff run signoff/ldpcd_150.toml --only
lock,design,bench` (the bench at 6.666 ns), and runs the grade's flow through
placement at 6 threads in the background, with its constraint and supply
checks in every mode, the floorplan check and `signoff run --early` on the
grade's placed database. The grade's coverage and mutants are those of
the 140 MHz part's design at another clock, and they run in `make signoff`. The
independent steps run in six lanes side by side, each step with its own log
in `build/ci/`, and a step that leaves no verdict counts as failed. It ends
with a line `N passed, N failed`.

`make signoff` rebuilds both parts to GDS and runs the whole sign-off and the
project's own checks: scan shift through every chain, four-state reset,
clock tree figures and each SRAM's own input registers, the floorplan on the
placed and on the final database, the hand-off views with the comparison of
their Liberty arcs against the block's own timing, two abutted instances
timed from the views in func and in shift, scan_en timed in shift at every
corner, four instances placed in a row from the LEF, and the reset mutant
proofs, on the database that the ECO starts from. It then makes the 140 MHz
part's ECO on that database (`make eco`) and runs the ECO's sign-off and the
same checks on the ECO's database, the four-state test and the proofs on
the patched copy. The 150 MHz grade's flow (`make grade`, 6 threads) runs
beside the other from the start, and the grade gets its sign-off and the
same checks on its own database. It runs outside CI. In r25 the whole command took 119 minutes: the two
flows 3,582 s and 5,680 s side by side, the ECO 1,331 s, and each sign-off
run 22 to 34 minutes.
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
