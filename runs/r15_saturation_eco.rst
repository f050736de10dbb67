r15: the saturation count as an ECO on release 1.1
==================================================

The ECO of release 1.2 (SATURATED, see the interface notes) was developed on
r14's routed database, which equals release 1.1's. Each attempt below was a
run of ``eco/edit.tcl`` or ``eco/repair.tcl`` at 8 threads, unless noted. The
last one is the ECO that the committed views, the ``[frozen]`` table and the
sign-off figures come from, and ``make signoff`` in r16 repeated it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - no.
     - what was seen
     - what followed
   * - 1
     - The mapped netlists of release 1.1 and of the patched RTL compared
       cone by cone: ``1442 changed, 8677 gates to copy``. ABC maps the whole
       block again for a local change, so unchanged registers got new cones.
     - The changed registers are found on netlists without ABC
       (``eco/generic_synth.tcl``): 18 changed, 53 new. The cones are still
       copied from the mapped netlist.
   * - 2
     - ``malloc_consolidate(): unaligned fastbin chunk detected`` in the
       sweep of dead gates. A net reached twice was destroyed twice.
     - The sweep goes by net name.
   * - 3
     - New flops on the nearest leaf with room: leaves 100 to 750 um away,
       and the status staging flops on the gate's root net, 350 to 420 um
       from the gate.
     - Flops behind a clock gate start among that gate's flops. A flop
       joins a leaf only within 60 um of its driver, otherwise a new leaf
       buffer (a copy of the nearest leaf driver, on that driver's input
       net) takes up to eight of them.
   * - 4
     - ``filler_placement`` after the start's fill was put back:
       ``Placed 71402 filler instances``, ``Overlap check failed (70998)``.
     - Fill is put back under its own names, and the gaps that new cells
       leave get fill cells of their own, without the placer.
   * - 5
     - ``Site aligned check failed (51)``: the new flops were held in place
       with the start cells, because their names were kept without the
       database's escapes.
     - New cells are recorded by their database names.
   * - 6
     - ``Detailed placement failed on the following 2 instances:
       ANTENNA_117, ANTENNA_114``: the antenna repair found no room after
       the fill was back.
     - Fill goes back after routing and antenna repair, in both sessions.
   * - 7
     - Before repair, ``slow setup -0.307 ns``: the new SCE pins on the
       scan_en port net (fanout 16) slowed every scan_en path, and in the
       flow constraints scan_en is bounded at 7.142 ns to the ring_clk
       registers. The repair then resized 12 start cells in place, which
       overlapped their neighbours (``Overlap check failed (14)``), and gap
       fill got a name twice (``invalid command name "NULL"``).
     - New loads never hang on the root of a buffer tree, and find a net of
       the tree with room or a buffer of their own. A start cell that the
       repair resizes gets its own size back, so repair adds buffers only.
       Gap fill is numbered on.
   * - 8
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 20 nets in
       the repair's detailed route: extraction had changed the session's
       wires.
     - Extraction runs in a session of its own (``eco/extract.tcl``).
   * - 9
     - One antenna violation left after the flow's three rounds
       (``u_loader.port_valid`` SCD, Metal2 ratio 235.5 against 200).
     - Up to three more rounds with a margin of 50 cleared it.
   * - 10
     - The ECO passed sign-off except ``frozen`` (the removed cells and the
       staging flops were not listed), ``rebuilt`` and ``record``. The
       project checks found two faults: the models of scan_out[5] and
       scan_out[6] missed the block by up to 9.57 %, because new gates read
       those signals on the port nets behind the output buffers, and the
       four-state reset test of the patched copy stopped in Icarus
       (``sorry: "inside" expressions not supported yet``).
     - Port nets are no buffered copies of a signal. The count's compare is
       written without ``inside``. Both changed the synthesis, so the ECO
       was made again (attempt 11).
   * - 11
     - The ECO of the patched RTL as committed (commit bc10ee6).
     - Passed the sign-off checks that were run on it and every project
       check (below). Its views, ``[frozen]`` table and figures were
       committed, and r16 repeated it in ``make signoff``.

The ECO of attempt 11
---------------------

Synthesis of the patched RTL with the flow's settings gave 20,676 cells
against release 1.1's 20,459. The comparison without ABC found 53 new
registers and 18 changed ones (the 16 bits of the ring node's read data,
whose multiplexer gains SATURATED, and two zero-slot bits of the loader,
whose structure changed but not their function, as equivalence shows). The
edit session's own lines:

.. code-block:: text

   cone_patch: 20459 cells old, 20676 new; 53 registers added, 0 removed, 18 changed,
     0 output ports changed; 470 gates to copy, 177 endpoint pins to connect
   eco: cones, 53 registers and 470 gates added, 16 tie cells, 1528 pins connected, 309 cells removed
   eco: clock, 7 leaf buffers added
   eco: fanout, 273 pins moved to buffered copies of their net, 0 buffers added
   eco: route, 604 wires removed
   eco: 71670 fill cells taken out, 70831 put back, 538 new ones in the gaps
   eco: route, router violations 0, antenna violations 0 after 3 rounds
   eco: repair, 39 cells added, 31 nets routed again
   eco repair: 39 cells added; router violations 0, antenna violations 0 (after 1 repair rounds)
   checker markers after fill 0

Of the 53 flops, the 21 of the loader (the count, its beat register and the
two transfer flags) sit south of the lower SRAM row between x = 655 and
962 um, beside the LLR port registers that they read. The 16 status staging
flops and the 16 snapshot flops sit between x = 635 and 723 um and
y = 129 and 200 um, among the flops of their own clock gates, where those
gates' trees have leaves. The 470 gates spread from x = 102 to 1,227 um, with
the cones they replace, most of them the ring node's read multiplexer. Every
start cell stayed where it was and kept its size (``cells_moved`` and
``cells_resized`` 0): the new cells took sites of the fill, and the repair
could add buffers only. ``r16/eco.png`` shows the new cells highlighted, on
r16's database, which equals attempt 11's byte for byte.

The clock tree got seven leaf buffers, copies of the nearest leaf driver
(sg13g2_buf_16), two under the snapshot gate, two under the status staging
gate and three on core_clk. No leaf within 60 um had room below the fanout
limit of 8. The 53 flops joined chains 3 (35 flops), 5 (2) and 8 (16), each
ahead of the nearest flop of its clock, and chain 8 grew from 878 to 894.

.. list-table:: Timing in the flow's constraints, before and after
   :header-rows: 1

   * - figure
     - release 1.1 (r14)
     - ECO before repair
     - ECO after repair
   * - setup, slow
     - +0.512 ns
     - +0.039 ns
     - +0.034 ns
   * - hold, fast
     - +0.050 ns
     - +0.040 ns
     - +0.041 ns
   * - slew and capacitance misses
     - 0, 0
     - 67, 1
     - 0, 0

The flow's constraints leave scan_en free and bound it at 7.142 ns to the
ring_clk registers, which the sign-off modes do not (there it is constant
in func and has 16 ns in shift). That bound sets the flow's worst setup
after the ECO, on scan_en paths into the ring snapshot flops. The sign-off
figures of the same database, in func and shift: setup +0.470 ns, hold
+0.041 ns (``--record`` run on attempt 11's build).

The worst paths through the new logic before the repair, from the repair
session's reports: setup at slow +0.852 ns (scan_en to ring_saturated[0],
flow constraints), at fast +3.835 ns (llr_valid to taken_to_port), hold at
fast +0.045 ns (the shift path from shadow[111] to beat_saturated[2], which
the repair then buffered) and at slow +0.292 ns.

The sign-off command on attempt 11's build, with ``--record`` and the
checks that give the recorded figures, passed rebuilt, size, placement,
parasitics, corners, slack, frozen, exceptions, constrained, clocks, sdc,
bench, routing, power and goals: 580 cells added, 309 removed, 0 resized,
0 moved, 1,818 nets rerouted. The full set ran in r16.

The project checks on attempt 11's build, run one by one outside make:
the six model checks (largest difference 0.05 %), check-pair in func and
shift at slow and fast, the row of four (78 of 78), scan_en at three corners
(3,509 and 923 endpoints, hold +0.198 ns at fast), the scan shift through
all nine chains, the clock report (core_clk insertion 2.326 ns and skew
0.334 ns at slow, against 2.7 and 0.6 ns) and the floorplan check on the
final database all passed.

Not done: a shift simulation with SDF, and a gate-level simulation with SDF
of a snapshot under traffic (design review S8 and S9).
