r06: make signoff from a clean checkout
=======================================

Made with commit aab3da0 ("Run records name the commits they were made
with"), by ``make signoff`` in a fresh clone with an empty build folder. The
flow took 80 minutes at 8 threads and the sign-off 40 minutes, of which the
DRC deck took 33.

This was the first run of the whole chain in one go, and the first GDS with
the notch height rounded onto the 5 nm grid. It decided three things:

* The grid fix works. The DRC deck found nothing, so the ``ldpcd:drc`` row
  of ``signoff/pending`` failed as a row under which nothing fails.
* The old ECO (sizing only, one round) ended with hold at -0.071 ns on one
  SRAM input (``u_llr_j1.write_data_q[60]`` to ``A_DIN[36]``) at every
  corner, and 22 slow-corner slew pins, most on SRAM address and enable
  inputs (worst ``u_bank_k0_j0.u_macro/B_ADDR[7]``, 1.72 ns against 0.595).
  Those SRAM inputs were driven from registers shared across wrappers. This
  led to the keep attribute on the wrapper registers and to the two-round
  ECO with buffer insertion.
* The floorplan check failed on the final database for a fault of its own:
  its scan-chain trace stopped at hold repair's delay cells and it counted
  fill as cell area (93.0 %). Fixed afterwards; on this run's database the
  fixed check traces 9 chains (412 to 413 flops, ring chain 878) and gives
  49.9 %.

.. list-table::
   :header-rows: 1

   * - step of make signoff
     - result
   * - flow to GDS and scan shift
     - pass (9 chains, 0 mismatches)
   * - floorplan check
     - fail (check fault, see above)
   * - clock report, 6_final
     - pass: insertion 2.424 ns, skew 0.506 ns, SRAM spread 0.118 ns
   * - four-state reset
     - pass
   * - sign-off
     - FAIL: drc (pending row to remove), slack (hold -0.071 ns); electrical open

The verdict was::

    SIGNOFF FAIL ldpcd (not signed off): 27 passed; failed: drc, slack; open: electrical; not applicable: frozen, rebuilt, levels, faults

Setup at the slow corner was +0.200 ns, the drop 0.10 % (1.18 mV) at 67 mW,
and LVS, antennas, routing, equivalence, gate simulation, coverage and
mutants passed.
