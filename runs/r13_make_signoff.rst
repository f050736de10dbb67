r13: make signoff of release 1.1
================================

Made with commit 4e1acd8 ("Run record r12: ...") by ``make signoff`` in a
fresh clone with an empty build folder, at 8 threads. That commit holds the
release 1.1 constraints, the six models, the chain description and the
``runs/signoff.csv`` written by r12's ``--record`` run. It took 135 minutes:
88 for the flow to GDS (the CI run of the same commit shared the machine for
the first 12), 10 for the views and the project's checks, 38 for the
sign-off command. ``r13/make_signoff.txt`` has the steps and the sign-off
command's checks and notes.

.. code-block:: text

   PASS  flow (5255 s)
   PASS  floorplan (4 s)
   PASS  floorplan_final (18 s)
   PASS  clock_tree (43 s)
   PASS  scan_shift (0 s)
   PASS  reset_x (11 s)
   PASS  views (247 s)
   PASS  models (146 s)
   PASS  abutted_pair (3 s)
   PASS  row_of_four (0 s)
   PASS  scan_en (45 s)
   PASS  proofs (29 s)
   PASS  signoff (2277 s)
   SIGNOFF PASS ldpcd: 31 passed; not applicable: lock, frozen, levels
   13 passed, 0 failed

The clone lay outside the project's usual folder, so the sign-off command
found no locked limits beside it and gave ``lock`` as not applicable in this
run. The release run below was made from a checkout of the same commit
beside the locked limits, on r13's build folder, and compared them.

Figures
-------

The ``record`` check found every figure equal to ``runs/signoff.csv`` as
committed (17 of 17 items): timed endpoints 24,452, exceptions 9, excepted
endpoints 7,565, setup +0.512 ns, hold +0.050 ns, 525,842 um2 of cells,
1,647,800 um of wire, 67.4 mW. A separate ``--record`` run on r13's build
folder wrote the same file (see below).

.. list-table::
   :header-rows: 1

   * - figure
     - r13
   * - setup / hold, sign-off, both modes
     - +0.512 / +0.050 ns
   * - scan_en in shift, endpoints timed
     - 3,472 on core_clk, 907 on ring_clk
   * - scan_en, worst setup (slow) / hold (fast)
     - +17.986 ns (ring_clk) / +0.198 ns (core_clk)
   * - clock insertion / skew, slow
     - 2.326 / 0.341 ns
   * - utilization at placement
     - 53.2 %
   * - model check, func and shift, worst arc (slow / typ / fast)
     - 0.08 / 0.05 / 0.49 %, 594 and 602 comparisons per corner
   * - chain link between abutted instances, hold at fast
     - +0.536 ns (core_clk, 0.3 ns skew), +0.595 ns (ring_clk)

``r13/scan_en_timing.rpt`` gives scan_en at every corner.

Layout against release 1.0
--------------------------

r12 showed that the release 1.1 constraints rebuild release 1.0's DEF,
netlist and GDS; r12's and r09c's build folders were lost with a machine
restart before r13, so r13 was not compared with them file by file. r13's
figures equal r11's in every column of ``runs/signoff.csv`` but the three
counts that the shift constraints change, and the ``rebuilt`` check found
the rebuilt LEF, the six models and the chain description equal to the
committed ones. Its files' SHA-256, for later comparisons:

.. code-block:: text

   6d869dc5cf0527949779db19313407687daec6d0e66ef3d3629ed60e0a895591  1_synth.v
   9af5a289c81b9489f457a1b459d763fa0801f5b0e4bc084c109b178b7ed9f60f  6_final.def
   c0caeae022b7b638e741b4b91a1e0b26fb220b846155b2e0f60e4d85439cd365  6_final.v
   3b2445921d205d32a5e2ad4700febbb4e248cb4b96bcdee73b5c1b54ee0ba8e8  6_final.gds

The GDS holds time stamps, so its hash changes from run to run even where
strmcmp finds no difference.

Release and record runs on r13's build folder
---------------------------------------------

``signoff run --release`` at 8 threads on r13's build folder, from a checkout
of commit 4e1acd8 beside the locked limits, gave ``SIGNOFF PASS ldpcd: 32
passed; not applicable: frozen, levels``, with ``lock`` compared and the
planted faults and the committed views checked (``r13/signoff_release.txt``).

``signoff run --record`` at 6 threads on the same build folder gave
``SIGNOFF PASS ldpcd: 30 passed`` and rewrote ``runs/signoff.csv`` with no
change against the committed file, so the figures that r12's cut-off run
wrote stand as the record of release 1.1.
