r09: outline at 53 % of the notched core
========================================

Both runs use the RTL with llr_ready and dec_last driven from flops and the
outline of 1,680 x 1,540 um with channels of 195 and 200 um (see the
floorplan notes, Derivation of the sizes). The floorplan check measured
53.2 % of the notched core at placement (cells 460,611 um2, macros
763,961 um2, notched core 2,300,955 um2), within one point of the target.

r09a: placement density 0.6
---------------------------

Placement, clock tree and the clock report passed (insertion 2.529 ns, skew
0.263 ns, largest SRAM spread 0.115 ns). Global routing then ran extra
iterations to remove overflow and was still at iteration 60 of 100 after ten
minutes, against 8 iterations and 29 s in r08, so we stopped it. A probe with
three iterations on the same database showed where the overflow sat:

.. code-block:: text

   Metal2          134167         50892           37.93%             0 /  3 / 581
   Metal4          326873         43070           13.18%             0 /  4 / 3285
   Total          1116972        245343           21.97%             4 /  8 / 4013

Nearly all of it was vertical, over macro rows 4 and 2/3, on bank address
nets (``bank_read_address``, ``u_bank_k0_j0.read_address_q``) that cross the
rows and must find the 132 um corridor. The narrower channels had pushed the
bank address unit out of channel 1: 20,000 of its 27,400 um2 lay below row 4,
against 4,200 um2 in r08, and 386 nets crossed row 4 against 251 in r08.

r09b: placement density 0.7
---------------------------

At a density of 0.7 the channels keep their logic. A global placement alone
gave 235 nets across row 4 and 306 across rows 2 and 3 (r08: 251 and 294).
The full run then routed globally with no overflow after 7 extra
iterations:

.. code-block:: text

   Metal2          134167         48956           36.49%             0 /  0 /  0
   Metal3          247541         82571           33.36%             0 /  0 /  0
   Metal4          326873         39280           12.02%             0 /  0 /  0
   Metal5          408391         58408           14.30%             0 /  0 /  0
   slow  setup   0.167 ns  tns    0.000 ns  hold   0.117 ns
   fast  setup   2.049 ns  tns    0.000 ns  hold   0.053 ns

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09a
     - r09b
   * - die
     - 1,680 x 1,700 um
     - 1,680 x 1,540 um
     - 1,680 x 1,540 um
   * - utilization at placement
     - 47.9 %
     - 53.2 %
     - 53.2 %
   * - clock insertion / skew after the tree, slow
     - 2.443 / 0.355 ns (final layout)
     - 2.529 / 0.263 ns
     - 2.410 / 0.279 ns
   * - largest SRAM spread
     - 0.051 ns (final layout)
     - 0.115 ns
     - 0.101 ns
   * - global-route overflow
     - 0
     - stopped at iteration 60
     - 0
   * - setup / hold after global-route repair
     - +0.082 / +0.053 ns
     - not reached
     - +0.167 / +0.053 ns
