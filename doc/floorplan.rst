Elwha-LDPCD floorplan
=====================

The block is a rectangle of 1,680 x 1,540 um with a notch at the south-east
corner that belongs to the chip. The eight SRAMs stand in four rows of two,
west and east of a central corridor, with their pin edges facing two routing
channels. Below the macros lies the south region, which holds the loader, the
sequencer, the configuration crossing, the ring registers and the clock and
reset entry.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value (um)
   * - die
     - 1,680 x 1,540 (2,587,200 um2)
   * - core
     - (10.08, 11.34) to (1669.92, 1527.12), on the site grid
   * - notch (nothing drawn)
     - x >= 1,260 and y <= 513.335
   * - notch keep-out (no rows, cells, wires or grid)
     - x >= 1,250 and y <= 523.335
   * - notched core
     - 2,300,955 um2

The notch is a quarter of the die width by a third of its height, rounded up
onto the 5 nm grid. We keep it clear by rows cut out of it and by a hard
placement blockage and a routing obstruction on every routing and cut layer
over the notch and its 10 um margin. The power grid respects the obstruction,
so no strap or via enters it. The LEF abstract leaves the notch free of
obstructions and gives the notched outline on the OVERLAP layer.

Macro rows
----------

Each SRAM has all its signal pins on one long edge (Metal2) and blocks
Metal1 to Metal4. In R0 the pins are on the south edge, in MX on the north
edge. The rows are placed from north to south.

.. list-table::
   :header-rows: 1

   * - row
     - west
     - east
     - orientation
     - pins face
     - y (um)
   * - 1
     - bank (0,0)
     - bank (1,0)
     - R0
     - channel 0
     - 1368.36
   * - 2
     - bank (2,0)
     - LLR buffer 0
     - MX
     - channel 0
     - 1035.72 / 1050.84
   * - 3
     - bank (2,1)
     - LLR buffer 1
     - R0
     - channel 1
     - 865.62 / 899.64
   * - 4
     - bank (0,1)
     - bank (1,1)
     - MX
     - channel 1
     - 525.42

West macros start at x = 30.24, east macros at x = 865.44. The floorplan
script finds the macros by the wrapper names (``u_bank_kK_jJ``,
``u_llr_jJ``, macro ``u_macro`` inside) and places them with odb, so the
positions follow from the variables at its head.

* Channel 0 is 195.7 um high (west) and 198.7 um (east).
* Channel 1 is 203.2 um high on the west and 237.3 um on the east, because
  the LLR buffers are 18.2 um lower than the banks.
* Rows 2 and 3 stand back to back with a gap of 33.1 um (west) and 32.4 um
  (east), which is a hard placement blockage.
* Every macro has a 10 um halo in which no row remains.
* Row pieces shorter than 80 um are dropped, because such a piece can miss
  the TopMetal1 strap of one net. This removes the slivers between the macros
  and the west and east core edges.

Derivation of the sizes
-----------------------

The width follows from one bank and one LLR buffer side by side:

  W = 2 x 10 (core) + 2 x 20 (macro margin) + 702.83 + corridor + 784.48
  = 1,547.31 + corridor

The corridor must be 120 to 200 um. We take W = 1,680 um, which leaves a
corridor of 132.4 um after the macros are snapped to the 0.48 um site grid.

The height follows from the macro stack on the west side, with channels c0
and c1:

  S = 20 + 4 x 136.97 + c0 + 30 + c1 = 597.9 + c0 + c1

Row 4 must clear the notch keep-out at H/3 + 10. With the core top at H - 10
this needs H - 10 - S >= H/3 + 10, so H >= 1.5 (S + 20). Every row is
snapped down onto the 3.78 um row grid, which takes up to 15 um more.

The area sets H. The placed cells of run r08 (456,213 um2) and the macros
(763,961 um2) fill 53 % of a notched core of 2.30 mm2. At W = 1,680 um the
notched core is about (W - 20)(H - 24) - 420 (H/3) um2, which gives
H = 1,540 um and a die of 2.59 mm2, under the limit of 2.6 mm2.

The core top lies on the row grid at 1,527.12 um, 12.88 um below the die
edge, so the stack may reach down to the keep-out only if
S <= 1,527.12 - 523.34 = 1,003.8 um, that is c0 + c1 <= 405.9 um before the
rows are snapped. Each of the four rows is snapped down by up to one row
(3.78 um). We took the largest sum that lands row 4 above the keep-out after
snapping, c0 + c1 = 395 um: row 4 ends 2.1 um above it, and a sum of
400 um would put it 5.5 um inside.

The channels had 240 and 260 um in r08. Its global route used 34.6 % of
Metal2, 30.6 % of Metal3 and under 11 % of Metal4 and Metal5 with no
overflow, and its placed cells filled 55 to 60 % of the rows in both
channels, with the south region west of the notch mostly empty. Both
channels lose about 20 % of their rows, which would raise that fill to about
70 %, so the placement density goes from 0.6 to 0.7 (below). Channel 1 keeps
5 um more than channel 0, as in r08, because it also carries the ring node
and the ring pins.

Placement density
-----------------

The first pass on this outline (r09a) kept the global placement density of
0.6. The channels then held less logic, and the placer moved most of the
bank address unit below row 4 (20,000 um2 of its 27,400 um2, against 4,200
in r08). 386 nets crossed row 4 against 251 in r08, all through the corridor,
and global routing was still at 60 extra iterations with overflow on Metal4
and Metal2 at the corridor mouths when we stopped it. With a density of 0.7
the channels keep their logic: 235 nets cross row 4, and global routing ends
with no overflow after 7 extra iterations (r09b).

Utilization
-----------

Utilization counts standard cells and macros against the notched core, as
``scripts/check_floorplan.tcl`` measures it on ``3_place.odb``. The target of
53 % is judged there, within one point.

.. list-table::
   :header-rows: 1

   * - outline
     - run
     - notched core (um2)
     - cells (um2)
     - macros (um2)
     - utilization
   * - first, 1,700 x 1,740
     - r01
     - 2,636,559
     - 445,330
     - 763,961
     - 45.9 %
   * - 1,680 x 1,700
     - r02, r08
     - 2,548,351
     - 456,213
     - 763,961
     - 47.9 %
   * - 2,240 x 1,160, row 4 west of the notch
     - r03
     - not recorded
     - not recorded
     - 763,961
     - 52.4 %
   * - 1,680 x 1,540
     - r09b
     - 2,300,955
     - 460,611
     - 763,961
     - 53.2 %

The clock tree and hold repair add to the cell area after placement, so the
routed block is fuller than 53 %.

Pins
----

Signal pins are 0.2 x 1.0 um on Metal2 (north and south) or Metal3 (west and
east), centred on the tracks (0.48 um in x, 0.42 um in y).

.. list-table::
   :header-rows: 1

   * - group
     - side
     - position (um)
   * - scan_in, scan_out, scan_en, scan_mode, resets, clocks
     - south
     - x = 729.6 to 840.0, pitch 4.8, core_clk at 835.2
   * - llr_valid, llr_ready, llr_first, llr_data
     - south
     - x = 1,105.4 to 1,230.2, pitch 4.8, 30 um from the notch
   * - dec_valid, dec_ready, dec_last, dec_data
     - north
     - x = 756.0 to 842.4, over the corridor (733.1 to 865.4)
   * - ring_in_*
     - west
     - y = 724.92 to 803.46, pitch 4.62, in channel 1
   * - ring_out_*
     - east
     - same y as ring_in_* bit for bit

The same y on both sides lets abutted instances join ring_out to the next
ring_in straight across.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - Metal1
     - followpins on every row
     - 0.44
     - 3.78
   * - Metal5
     - horizontal straps, core
     - 2.0
     - 75.6, centred between rails
   * - Metal5
     - horizontal straps over each SRAM
     - 2.0
     - 15.12
   * - TopMetal1
     - vertical straps, block supply pins
     - 4.0
     - 75.6

* Metal1 joins TopMetal1 through via stacks, and Metal5 joins TopMetal1.
  Metal1 and Metal5 run in parallel and do not meet.
* The core Metal5 straps sit halfway between two rails. On a rail they block
  the Metal1 to TopMetal1 stacks, and pdngen then fails with PDN-0179.
* The SRAM stripes cross the Metal4 pins VDD!, VDDARRAY! and VSS! and join
  TopMetal1 above. global_connect ties VDD! and VDDARRAY! to VDD and VSS! to
  VSS.
* TopMetal2 is not used.

Scan
----

All 4,154 flops are replaced by sg13g2_sdfrbpq_1 before the power grid,
because scan_replace crashes on IHP once the grid exists. scan_en is joined to
every SCE pin at the same time. The chains are stitched by our own odb script
after global placement:

* Core flops form eight chains (scan_in[0..7] to scan_out[0..7]) in stripes of
  equal flop count from west to east. Ring flops form the ninth chain.
* Each chain climbs the west half of its stripe and returns through the east
  half in 20 um bands, so both ends are near the south pins.
* A flop whose output drives only the D pin of one flop of its domain is
  followed by that flop. Synchronizer stages therefore stay together, and no
  first stage gets an extra load.
* No chain ends on a flop whose D input comes from the other domain (a
  synchronizer's first stage or a staging register). The script moves another
  flop to the end, and it stops with an error if it cannot.
* The order is written to ``reports/scan_chains.txt``. The hand-off chain
  description is traced again from the final database and must equal it
  (see the Elwha-LDPCD integration notes, Test mode).

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 7 (core_clk)
     - 433 to 435 each
   * - 8 (ring_clk)
     - 881

Flow
----

Synthesis runs in ORFS (``flow/config.mk``), the later stages are our own
OpenROAD scripts, each reading the previous database.

.. list-table::
   :header-rows: 1

   * - make target
     - script
     - output in build/ldpcd
   * - synth
     - ORFS
     - 1_synth.v
   * - floorplan
     - flow/floorplan.tcl
     - 2_floorplan.odb
   * - scan
     - flow/scan.tcl
     - 2_1_scan.odb
   * - pdn
     - flow/pdn.tcl
     - 2_2_pdn.odb
   * - global-place
     - flow/global_place.tcl, flow/scan_stitch.tcl
     - 3_1_place_gp.odb
   * - place
     - flow/detail_place.tcl, flow/image.tcl
     - 3_place.odb, reports/place.png

* The floorplan stage gives every tie load its own tie cell and then removes
  the ABC buffers (the same as REMOVE_ABC_BUFFERS = 1 in an ORFS floorplan).
* Global placement is timing driven and routability driven at a target
  density of 0.7 (see Placement density). It works with the scan flops in
  place.
* Port buffers are added after stitching, once the chains own scan_out.
* Detailed placement runs repair_design and one repair_timing pass first.
* Runs use 8 threads (NUM_CORES). Repeated runs from the same RTL gave
  identical databases for every stage up to 3_place.odb.

The clock tree and routing stages will follow the same pattern from
3_place.odb. They must set ``::clock_tree_built`` and read the SDC again after
the tree, so that the port budgets follow the clock arrival.

Constraints
-----------

``constraints/ldpcd.sdc`` serves three modes, chosen by SIGNOFF_MODE:

* func: core_clk 7.142 ns, ring_clk 40 ns, scan_en and scan_mode at 0.
* shift: both clocks 40 ns, scan ports 16 ns, scan_mode at 1 and scan_en
  timed against each clock.
* flow (no SIGNOFF_MODE): func clocks with scan_en and scan_mode free and given
  the whole core period, so that shift paths get hold repair.

The clocks are asynchronous. Every crossing and both reset inputs are bounded
by set_max_delay 7.142 -ignore_clock_latency with set_false_path -hold. Port
budgets count from the mean clock arrival (at_mean_arrival), with the drivers
and loads of the limits file. In func the scan ports take the LLR budget of
2.5 ns, because the shift budget of 16 ns cannot be met at 7.142 ns.

Synthesis choice
----------------

We ran each setting through placement and compared the worst slack at the
slow corner. The first two rows were run on the first outline, the last two
on the resized one.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells (with buffers and macros)
     - cell area at placement (um2)
     - worst register path (ns)
     - worst input path (ns)
   * - ABC_AREA = 1, flat
     - 19,928
     - 445,330
     - +0.68
     - +0.80
   * - ABC_AREA = 0, flat
     - 19,276
     - 459,751
     - +0.71
     - +0.50
   * - ABC_AREA = 1, flat
     - 19,928
     - 445,695
     - +0.98
     - +0.73
   * - ABC_AREA = 1, SYNTH_HIERARCHICAL = 1
     - 23,177
     - 484,470
     - +0.97
     - +1.35

The register paths end at the SRAM outputs in every case, so the scripts and
the hierarchy make no difference there. We keep ABC_AREA = 1 and flat
synthesis, which give the smallest area. The input paths differ with the
placement of the loader, not with the netlist.

Timing after placement
----------------------

These runs were made on the first two outlines, before the LLR port was
registered. Slow corner, ideal clocks, scan flops in place, 5 % derates,
0.2 ns setup uncertainty, parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack (ns)
     - worst path
   * - first outline, scan_en budget 2.5 ns
     - -1.24
     - scan_en to an SCE pin, through a buffer tree of 8 levels
   * - first outline, scan_en given the core period
     - -0.49
     - llr_first to llr_ready
   * - resized, before repair_timing
     - -0.05
     - llr_first to llr_ready
   * - resized, after repair_timing
     - +0.22
     - llr_first to llr_ready

The worst register-to-register path has +0.98 ns: an SRAM read (5.57 ns
clock to DOUT at the slow corner) into its DOUT register. The first failure
was our own constraint, since scan_en fans out to every flop.

The path that remains is in the RTL. llr_ready depends on llr_first within
the same cycle (``ldpcd_llr_loader``: load_ready and seek_ready use
!llr_first), so the port budgets of 2.5 ns in and 2.5 ns out leave 1.94 ns for
the path inside the block. It has four levels (input buffer, inv, o21ai,
nand2) and two wires from the south edge to the loader and back. In the first
run it took 2.43 ns, 0.75 ns of it in a nand2_1 driving 91 fF. The LLR port
register removed that path. llr_ready is now driven straight from a flop,
with a skid register behind the port register (see the interface notes,
LLR input), so no input-to-output path is left.

Hold at placement is -0.67 ns at the SRAM data inputs: the macros ask for a
hold time of 0.92 ns at the slow corner. The repair after the clock tree must
add this delay on every SRAM input.

Checks
------

``make ci-place`` runs synthesis through global placement and then fails on:

* an STA message while the SDC is read, or a check_setup finding (an
  unconstrained endpoint, an input or output without a delay), in each of the
  modes flow, func and shift,
* a macro that overlaps another, lies outside the core, off the site grid, in
  the notch keep-out or on a row,
* a supply pin that is not on VDD or VSS, a grid that check_power_grid finds
  open after a trial legalization, or an SRAM supply pin shape without a via.

It took 2 minutes 47 seconds with 8 threads.

``make check-floorplan`` checks the placed database
(``scripts/check_floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - utilization of the notched core
     - 53 % +- 1 point on the placed database; on a later stage
       (CHECK_STAGE=final) the figure is printed and not judged
   * - nothing in the notch keep-out
     - cells, rows, pins, grid shapes and signal wires
   * - macro rows
     - names, orientations, pin edges as above
   * - channels, gap, corridor, margins
     - at least 195, 200, 30 and 20 um, corridor 120 to 200 um
   * - row 4
     - above the notch keep-out
   * - pin sides
     - as in the port table of the interface notes
   * - LLR pins
     - east of all other south pins, within 250 um of the notch
   * - ring pins
     - ring_in and ring_out at the same y and layer, inside channel 1
   * - layers
     - signal pins and wires on Metal1 to Metal5, no TopMetal2 in the grid
   * - scan
     - nine chains traced from scan_in to scan_out, once stitched

On the placed database of r09b every check passes, with row 4 2.1 um above
the keep-out. The check failed, as it should, on three damaged copies of an
earlier placed database (reports ``check_floorplan_*.txt``):

.. list-table::
   :header-rows: 1

   * - copy
     - failures
   * - u_bank_k1_j1 moved to y = 300 um
     - cell in the notch keep-out, row 4 below the notch, utilization
   * - ring_out_data[3] moved up by 4.62 um
     - ring_in_data[3] and ring_out_data[3] at different offsets
   * - a wire of scan_en drawn on Metal3 in the notch and on TopMetal2
     - wire in the notch keep-out, signal wire above Metal5

The same moved macro with VDDARRAY! taken off its net fails ci-place on the
site grid, the notch, the rows, the supply net and the vias
(``ci_checks_bad_macro.txt``). An SDC with a name that matches nothing and
one without the ring output delays fail ci-place too.

150 MHz grade
-------------

The 150 MHz grade keeps the outline, the notch, the ports, the pin shapes
and the pin order of the 140 MHz part, so its LEF abstract is the same
file. Everything inside the outline is rebuilt by the whole flow from
synthesis at 6.666 ns, in ``build/ldpcd_150``, with the flow's settings.
The budgets are derived in the Elwha-LDPCD specification (150 MHz grade).

Two paths of release 1.1 have little margin at 6.666 ns, and a third class
was checked because it holds the largest cell delay:

* The worst register path, u_check_m1_j0.other_sum_q to
  u_bank_k2_j0.write_data_q (+0.512 ns at 7.142 ns, +0.036 ns at 6.666 ns),
  runs from a check half in channel 0 across the corridor to a bank's write
  register. The flow's repair steps size and buffer it, and the clock tree
  stage keeps its setup margin of 0.1 ns for the loss seen at global route.
* dec_ready reaches the enable of the decision buffer's clock gate with
  +0.516 ns at 7.142 ns (+0.040 ns at 6.666 ns). The gate is clocked ahead
  of its registers, so its enable has less time than their D inputs. The
  path is repaired like the others. An RTL change (a registered dec_ready)
  would alter the port protocol, so it is not open to the grade.
* The SRAM reads into their DOUT registers keep +0.531 ns at 6.666 ns
  (+1.007 ns routed at 7.142 ns). An SRAM clock pin hangs on a leaf of its
  own branch, so the macro and its registers see the same arrival. Hanging it
  earlier would gain on the DOUT paths and on the input hold of 0.92 ns at
  the slow corner, cost the same on the SRAM input setup (+4.4 ns), and add
  to the skew, where release 1.1 leaves 0.259 ns of room and the macro
  spread limit allows 0.15 ns. The SRAM reads do not limit, so the grade
  keeps the leaf hang-up.

Routing limits the grade more than timing. Release 1.1's global route met no
overflow only after 7 extra iterations. The channels and the corridor carry
every signal between the macro rows, and the grade's first global route
ended with 896 overflow after 100 extra iterations (run record r17). Its
south logic sits further east, under the corridor's mouth, 258 nets cross
macro row 4 against 189 in release 1.1, and the tree builder left leaf
buffers of the south region in channel 1 and three clock nets over the
fanout limit. The 140 MHz part's global route overflowed in the same way
(925) once the crossing gained its reset handshake flops, with 11 leaf
buffers up to 215 um from their sinks (run record r21). The flow therefore

* move every leaf buffer that lies more than 100 um from its sinks back to
  their middle after the tree is built,
* split every clock net over the fanout limit of 8 with one more level of
  buffers, and
* give global route Metal2 and Metal3 about twice their former capacity
  (adjustments 0.3, 0.25, 0.1 and 0.1 on Metal2 to Metal5, against 0.65,
  0.5, 0.15 and 0.15).

A lower placement density, soft blockages in the corridor and a looser
corridor alone did not clear the overflow, and holding the bank address unit
on one side of row 4 put more nets across it (r17).

The flow's constraints for the grade follow the sign-off modes (see the
specification, Test controls in each mode). The scan_en paths to the
ring_clk registers get the shift budget, where the 140 MHz part's flow
bounds them at one core period.

Open points
-----------

* The channels were sized from r08's congestion and checked at global route
  after the clock tree and its repair (r09b), not from a measured channel
  fill after hold repair. The fill of the channel rows is not reported by the
  floorplan check.
* Row 4 clears the keep-out by 2.1 um. A channel sum of 400 um would put it
  inside.
* The notch is now 420 x 513.3 um, 53.3 um lower than on the 1,700 um
  outline. The chip's symbol-buffer SRAM that it must hold is not described
  in our documents, so its fit is not checked here (see the integration
  notes).
