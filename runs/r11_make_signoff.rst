r11: make signoff of the closure
================================

Made with commit dffd2c0 ("Drop sources from the 1,680 x 1,540 um power
grid") by ``make signoff`` in a fresh clone with an empty build folder, at
8 threads. It took 104 minutes: 70 for the flow to GDS, 4 for the views and
the project's checks, 30 for the sign-off command.

.. code-block:: text

   PASS  flow (4210 s)
   PASS  floorplan (3 s)
   PASS  floorplan_final (10 s)
   PASS  clock_tree (32 s)
   PASS  scan_shift (0 s)
   PASS  reset_x (9 s)
   PASS  views (122 s)
   PASS  models (65 s)
   PASS  abutted_pair (1 s)
   PASS  row_of_four (1 s)
   PASS  proofs (32 s)
   PASS  signoff (1773 s)
   SIGNOFF PASS ldpcd: 32 passed; not applicable: frozen, levels
   12 passed, 0 failed

The run rebuilt the closure database r09c exactly. Its final DEF and netlist
are byte for byte those of r09c, strmcmp finds no difference between the two
GDS files (they differ only in their time stamps), and the rebuilt LEF and
Liberty files equal the committed ones in ``views/``. Every figure of
``runs/signoff.csv`` came out the same, so the report excerpts in ``r09/``
hold for r11 too.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
   * - setup, slow, sign-off
     - +0.512 ns
   * - hold, sign-off
     - +0.050 ns
   * - IR drop, VSS / VDD
     - 0.105 % / 0.098 % at 67.4 mW
   * - clock insertion / skew, slow
     - 2.326 / 0.341 ns
   * - worst SRAM spread
     - 0.075 ns
   * - utilization at placement
     - 53.2 %
   * - die area
     - 2,587,200 um2
   * - model check, worst arc (slow / typ / fast)
     - 0.08 / 0.05 / 0.49 %
   * - mutants, all / control
     - 30 of 30 (2 proved equivalent) / 18 of 20
   * - coverage, lines / branches
     - 100 % / 99.8 %

The only uncovered branch is the scan-mode bypass of the reset synchronizer
in the top-level bench, which runs in functional mode. The unit bench of the
synchronizer covers it.

A release run of the sign-off command (``--release``) on r09c with the same
configuration gave ``SIGNOFF PASS ldpcd: 32 passed``. It was not repeated on
r11's build folder.
