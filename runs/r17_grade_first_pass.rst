r17: the 150 MHz grade to global route, and its congestion
==========================================================

The grade's first run took release 1.2's sources through the whole flow at
6.666 ns with release 1.1's settings, in a development build at 6 threads.
Release 1.1 was rebuilt beside it at 8 threads, from the same commit, and its
6_final.def came out byte for byte as r13 to r16 (9af5a289...).

Timing of release 1.1
---------------------

``scripts/path_classes.tcl`` took the worst path of each class from release
1.1's final database, with the flow's extraction and one corner loaded per
session. Its register-to-register figure equals sign-off's (+0.512 ns) and its
shift scan_en figure equals check-scan-en's (+17.986 ns).

.. list-table:: Release 1.1, func, slow corner (ns at 7.142 ns)
   :header-rows: 1

   * - class
     - setup
     - hold
     - worst path
   * - SRAM output to register
     - +1.007
     - +4.958
     - u_bank_k1_j0.u_macro/A_DOUT[11] to its read_data register
   * - register to SRAM input
     - +4.435
     - +0.190
     - read_enable_q to A_MEN; write_data_q to B_DIN (hold)
   * - core register to register
     - +0.512
     - +0.244
     - u_check_m1_j0.other_sum_q[0] to u_bank_k2_j0.write_data_q[12]
   * - dec_ready
     - +0.516
     - +0.955
     - dec_ready to the enable of u_decision's clock gate
   * - LLR inputs, llr_ready
     - +2.083, +3.943
     - +0.481, +0.393
     -
   * - decoded outputs
     - +1.775
     - +0.486
     -
   * - crossings, resets
     - +6.178, +4.520
     - none (no hold check)
     -

At the fast corner the worst hold is +0.050 ns (register to register and ring
register to register), the hold margin that the flow repairs to.

The grade at placement and after the tree
-----------------------------------------

.. code-block:: text

   3_place   worst slack max 0.32   u_decision.dec_last D (dec_ready)
             utilization 53.4 %, 26,800 cells
   4_cts     slow  setup   0.221 ns  tns    0.000 ns  hold   0.135 ns
             fast  setup   1.671 ns  tns    0.000 ns  hold   0.050 ns
             core_clk insertion 2.495 ns, skew 0.310 ns (slow)

Global route
------------

The first global route failed after 100 extra iterations, where release 1.1
needs 7:

.. code-block:: text

   Metal2          134167         48192           35.92%             0 /  2 / 101
   Metal3          247541         89816           36.28%             2 /  1 / 160
   Metal4          326873         43175           13.21%             0 /  2 / 396
   Metal5          408391         70270           17.21%             2 /  0 / 239
   Total          1116972        251453           22.51%             4 /  5 / 896
   [ERROR GRT-0116] Global routing finished with congestion.

``r17/congestion_first.png`` is the congestion map of a three-iteration
global route on the grade's clock-tree database, and
``r17/congestion_release_1_1.png`` the same on release 1.1's. Both channels
and the corridor carry the load. The grade's south logic sits further east,
under the corridor's mouth and in the pocket west of the notch (29 % of the
pocket's rows filled against 10 % in release 1.1), and 258 nets cross macro
row 4 against 189. The tree builder also left 156 clock buffers more than
80 um from their sinks (90 in release 1.1), some of them legalized into
channel 1 across row 4, and three clock nets over the fanout limit of 8 (up
to 32 loads).

Trials
------

Each trial started from the grade's databases of this run and was judged at
global route. The three-iteration overflow is a quick measure on the
clock-tree database with the release's adjustments (release 1.1: 2,060).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - three-iteration overflow, nets across row 4
     - global route
   * - first run
     - release 1.1's settings
     - 3,032, 258
     - 896 left after 100 extra iterations
   * - A
     - adjustments 0.6, 0.4, 0.1, 0.1
     - -
     - not clear after 100 extra iterations
   * - B
     - placement reads the router's adjustments
     - 3,386
     - stopped
   * - C, D
     - placement density 0.65, 0.6
     - 2,605 (C)
     - C not clear after 100; D stopped at 46
   * - E
     - leaf buffers back to their sinks (40 moved), clock nets split at the
       fanout limit (8 buffers)
     - 2,878
     - probe only
   * - F, G
     - E with the corridor's Metal2 at 0.3 and Metal4 at 0.05; G also with C
     - -
     - not clear after 100
   * - H
     - soft blockages in the corridor during global placement, with E and F
     - 2,666
     - not clear after 100
   * - I, J
     - u_bank_address held in the south region, or in channel 1
     - 392, 826 nets across row 4
     - stopped
   * - K
     - placement without timing drive, with E and F
     - 216 nets across row 4
     - stopped
   * - L
     - E with adjustments 0.3, 0.25, 0.1, 0.1
     - -
     - no overflow after 5 extra iterations; setup +0.193 ns, hold +0.105
       and +0.046 ns after the global-route repair

Trial L is taken into the grade's settings (``flow/grade_150.tcl``) with E.
The looser adjustments give Metal2 and Metal3 about twice the release's
capacity, at the cost of a slower detailed route, which the next run
measures. The trials ran at 4 threads, so their databases are not the
grade's.

Not checked here: detailed routing and sign-off of the grade, which the
following run records give.
