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

Detailed routing stopped on the second route repair (r09b)
-----------------------------------------------------------

Detailed routing ended with no router or antenna violation, setup at
-0.709 ns at the slow corner and 68 slew misses. The first repair round on
the extracted parasitics brought setup to -0.076 ns (7 endpoints) and put
5 antenna diodes in. The second round stopped in the resizer:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_bank_address.write_shift\[33\]$_DFFE_PP_/Q
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_21569_/Y' and net '_14239_'
   at grid (442800, 702000): found route to 1 pins, expected 2

Rebuffering builds its trees from the global routes, and one net's route
missed a pin. We took the diodes for the cause and ran the antenna repair
inside an incremental global route, so that their nets get new guides. The
setup repair now also catches RSZ-0074 and repeats itself without
rebuffering, with a line in the log.

r09c: the closure database
--------------------------

The new guides did not cure it. The second route repair met RSZ-0074 again,
and the fallback ran:

.. code-block:: text

   repair_setup: RSZ-0074
   repair_setup: repeating the setup repair without rebuffering
   route: 15 nets to route again

Everything else repeated r09b exactly (global route, detailed routing and
the first repair gave the same figures), and the flow then ran to GDS in
70 minutes at 8 threads. The ECO's first round sized up 4 drivers and
inserted 32 buffers on 36 nets over the slew limits, which also took setup
from -0.068 to +0.512 ns. The second round had nothing to do.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09c
   * - sign-off setup, slow
     - +0.219 ns
     - +0.512 ns
   * - sign-off hold
     - +0.050 ns
     - +0.050 ns
   * - clock insertion / skew, slow, final layout
     - 2.443 / 0.355 ns
     - 2.326 / 0.341 ns
   * - largest SRAM spread, final layout
     - 0.051 ns
     - 0.075 ns
   * - cell area, sign-off
     - 525,973 um2
     - 525,842 um2
   * - die area
     - 2,856,000 um2
     - 2,587,200 um2
   * - power, sign-off
     - 69.5 mW
     - 67.4 mW
   * - model check, worst arc (slow / typ / fast)
     - 91 % (llr_ready)
     - 0.08 / 0.05 / 0.49 %

On this database the floorplan check (53.2 % at placement, 56.1 % at the
end, which is not judged), the clock report, the scan shift through all nine
chains, the four-state reset test, the model check at three corners, the
abutted pair at slow and fast and the row of four all passed. Sign-off
recorded its figures with ``--record`` (``design, bench, size, placement,
power, routing, slack, constrained`` and ``exceptions``), and the LEF and the
three Liberty files were committed from ``make views``. Excerpts are in
``r09/``.

The cause of RSZ-0074 is not known. The fallback loses rebuffering in that
round only, and the ECO stage uses the same repair.

The first release run of the sign-off command on this database (``--release``)
passed 31 checks, among them drc, lvs, the seven planted faults of the
project's own checks, ``rebuilt`` and ``record``, and failed ``ir``:

.. code-block:: text

   error drop/VSS: power.sources: ['TopMetal1', 1611.28, 1615.0] lies on no wire of VSS
   error drop/VDD: power.sources: ['TopMetal1', 1649.08, 1540.0] lies on no wire of VDD

The drop sources in ``signoff/power_sources.toml`` still came from the
1,700 um outline. They are regenerated by ``scripts/power_sources.tcl`` from
the new grid (196 VDD and 205 VSS crossings).
