r16: make signoff of release 1.1 and release 1.2's ECO
======================================================

Made with commit bc10ee6 ("Release 1.2 ECO made again: ...") by ``make
signoff`` in a fresh clone beside the locked limits, with an empty build
folder, at 8 threads. It rebuilt release 1.1 to GDS, ran the sign-off command
on it beside the ECO, made the ECO of release 1.2 on that database and ran
the sign-off command and the project's checks on both. ``r16/make_signoff.txt``
has the steps and both verdicts.

Release 1.1 came out byte for byte as r13 and r14 (6_final.def 9af5a289...,
6_final.v c0caeae0...), and the ECO byte for byte as r15's attempt 11
(6_final.def 3277fd34..., 6_final.v 4eb156df..., 1_synth.v e69e690f...).

.. code-block:: text

   PASS  flow (2116 s)
   PASS  floorplan, floorplan_final, clock_tree, scan_shift, reset_x
   PASS  views (169 s), models (117 s), abutted_pair, row_of_four, scan_en, proofs
   PASS  eco (1456 s)
   PASS  eco_views (173 s), eco_floorplan_final, eco_clock_tree, eco_reset_x,
         eco_scan_shift, eco_models (124 s), eco_abutted_pair, eco_row_of_four,
         eco_scan_en, eco_proofs, eco_image
   PASS  signoff (1834 s)
   SIGNOFF PASS ldpcd: 32 passed; not applicable: frozen, levels
   PASS  signoff_saturation (1077 s)
   SIGNOFF PASS ldpcd_saturation: 32 passed; not applicable: levels, faults
   26 passed, 0 failed
   real    86m36.991s

The whole run took 87 minutes. The sign-off of release 1.1 ran beside the
ECO (at 6 jobs against the ECO's 8 threads), and the ECO's sign-off beside
its own checks. Both sign-off runs compared the locked limits (``lock``
passed) and the recorded figures (``record``, 17 of 17 each).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (ECO)
   * - setup / hold, sign-off, func and shift
     - +0.512 / +0.050 ns
     - +0.470 / +0.041 ns
   * - synthesized cells, cell area
     - 20,451, 525,842 um2
     - 20,668, 531,538 um2
   * - timed endpoints, excepted endpoints
     - 24,452, 7,565
     - 24,791, 7,756
   * - power on the workload
     - 67.40 mW
     - 67.66 mW
   * - cells added, removed, resized, moved; nets rerouted
     - -
     - 580, 309, 0, 0; 1,818
   * - clock insertion / skew at slow (own script)
     - 2.326 / 0.341 ns
     - 2.326 / 0.334 ns
   * - model check, worst arc (slow / typ / fast)
     - 0.08 / 0.05 / 0.49 %
     - 0.01 / 0.01 / 0.05 %
   * - scan_en endpoints in shift, hold at fast
     - 3,472 and 907, +0.198 ns
     - 3,509 and 923, +0.198 ns
   * - chain link in check-pair (buffered), hold at fast
     - +0.406 ns
     - +0.413 ns
   * - scan chains
     - 9, 4,347 flops, ring 878
     - 9, 4,400 flops, ring 894

The mutant run on the patched copy left one survivor (hold_second never
reset in the loader), the same one that release 1.1's bench leaves and that
``tests/proofs`` shows unobservable. The proofs ran on the patched copy and
passed (``eco_proofs``).

``r16/eco.png`` is the ECO's layout with its new cells highlighted, drawn
by ``make eco-image``.

``signoff run signoff/ldpcd_saturation.toml --release`` on r16's build,
from the same checkout, printed ``SIGNOFF PASS ldpcd_saturation: 32 passed``
(``r16/signoff_release.txt``).
