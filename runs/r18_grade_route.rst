r18: the grade's settings through detailed routing, and the ECO's removal check
=================================================================================

The grade's settings of r17 (``flow/grade_150.tcl``: leaf buffers back to
their sinks, clock nets split at the fanout limit, global-route adjustments
0.3, 0.25, 0.1 and 0.1) were run by ``make grade`` at 6 threads from
synthesis, in a development build, from commit 8f66126 with the route
stage's report fix. The run was stopped after the first repair round of the
route stage, once the clean checkout for r19 had started, since r19 repeats
it at the same thread count.

.. code-block:: text

   4_cts    slow  setup   0.220 ns  hold   0.135 ns   core_clk insertion 2.533 ns, skew 0.347 ns
            cts: 40 leaf buffers moved back to their sinks
            cts: 8 buffers split clock nets over the fanout limit
   5_1_grt  5 extra iterations, no overflow, wirelength 2,184,782 um
            slow  setup   0.193 ns  hold   0.105 ns; fast hold 0.046 ns
   5_2      detailed route: 12,299, 5,214, 4,634, 1, 1, 0 violations (45 minutes)
            antennas: 10 and 4 diodes in two rounds, then none
            before repair: slow setup -0.907 ns (tns -24.3 ns), fast hold +0.010 ns

.. list-table:: Detailed routing against release 1.1 (r17's rebuild, 8 threads)
   :header-rows: 1

   * - figure
     - release 1.1
     - grade
   * - violations after iterations 0 to 2
     - 7,570, 1,790, 1,652
     - 12,299, 5,214, 4,634
   * - setup before the route stage's repair (slow)
     - -0.709 ns
     - -0.907 ns
   * - hold before the route stage's repair (fast)
     - -0.006 ns
     - +0.010 ns

The looser adjustments put more wires on Metal2 and Metal3, so the detailed
router starts with more violations. It still ends clean in three further
iterations. The setup loss at extraction is larger than release 1.1's and is
left to the route stage's two repair rounds and the flow's ECO stage, which
r19 runs.

ECO removal check
-----------------

``eco/cone_patch.py`` now writes the start cells that may leave
(``reports/eco_may_remove.txt``) from the start's final netlist before the
edit, and ``eco/edit.tcl`` stops when it removes any other start cell. On
release 1.2's ECO the list holds 309 cells, the same names and cell types as
the 309 that the edit removes, and 257 more cells that fed only replaced
logic stay because the new cones read them again. The ECO run with the check,
at 8 threads on a copy of r17's release 1.1 database, gave 6_final.def
3277fd3453e6ac72..., byte for byte release 1.2's. The fault
``eco_sweep_live_cell`` (the sweep takes a net with one load left for a dead
one) made the edit remove 756 cells and stop with:

.. code-block:: text

   Error: edit.tcl, 202 eco: 447 removed start cells are not in eco_may_remove.txt: _25405_, ...

``signoff run signoff/ldpcd_saturation.toml --only faults`` passed that
fault. ``make eco-frozen`` writes the except list from the new report; only
its header line changed.

Not checked here: the grade past the route stage's first repair round.
