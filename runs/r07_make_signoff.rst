r07: make signoff with own SRAM registers and the two-round ECO
================================================================

Made with commit 1a1c6e8 ("Hand-off views and their checks; make signoff
builds and checks them"), by ``make signoff`` in a fresh clone with an empty
build folder. The flow took 85 minutes at 8 threads, the sign-off 40.

Against r06 the run has the keep attribute on the SRAM wrappers' registers
(139 more flip-flops, 4,317), the ECO that buffers weak drivers in two
rounds, and the hand-off views with their checks.

* Every SRAM input is now driven by a register of its own wrapper (574
  traced, 0 outside, clock report after the tree), and the SRAM spread fell
  from 0.118 to 0.051 ns.
* The ECO's first round found 16 nets over its limits and buffered them, the
  second found 1. The sign-off slew check found no pin over its limit at any
  corner (worst 0.432 ns against 0.595 ns on an SRAM input at the slow
  corner), so ``ldpcd:electrical`` failed only as a pending row with nothing
  under it. The DRC deck again found nothing, with the same result for
  ``ldpcd:drc``.
* Setup missed by 0.030 ns on two endpoints at the slow corner, from
  ``u_bank_address.llr_read_enable`` to ``u_loader.position[2]`` and ``[3]``,
  a path of weak drivers on long wires (181 to 233 fF each). The flow's own
  timing after the ECO showed +0.357 ns on the same database. The cause is
  the wire capacitance: sign-off reads the same extraction with a
  capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the fast one,
  the flow read 1 pF. Read with those units, the flow's timing of this
  database equals sign-off's (-0.030 ns setup, +0.039 ns fast hold). The flow
  now reads every routed extraction that way.
* The Liberty views miss their own 5 % check on the early clock-to-output of
  ``llr_ready`` (5.58 ns in the model against 3.05 ns, slow corner) and
  ``dec_last`` (14 %). Both outputs are combinational from several
  registers, and one Liberty arc carries the longest path only. The two
  abutted instances passed at slow and fast (ring setup +32.3 ns, worst hold
  +0.097 ns on dec outputs at fast).
* The floorplan check failed for the fault of its own found in r06.
* ``record`` failed on the figures that moved with the new registers and the
  ECO: cell area 525,539 um2 (508,789), power 69.5 mW (67.0), wire length
  1.66 m (1.61), timed endpoints 19,944 (19,388), setup slack.

.. list-table::
   :header-rows: 1

   * - step of make signoff
     - result
   * - flow to GDS and scan shift
     - pass (9 chains, 0 mismatches)
   * - floorplan check
     - fail (check fault of r06, fixed afterwards)
   * - clock report, 6_final
     - pass: insertion 2.406 ns, skew 0.352 ns, SRAM spread 0.051 ns
   * - four-state reset
     - pass
   * - hand-off views
     - built
   * - model check
     - fail (llr_ready, dec_last early clock-to-output)
   * - abutted pair
     - pass
   * - sign-off
     - FAIL: slack (-0.030 ns), record; drc and electrical only as pending rows

The verdict was::

    SIGNOFF FAIL ldpcd (not signed off): 26 passed; failed: drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The drop was 0.13 % (1.56 mV) at 69.5 mW, hold +0.039 ns (shift mode, fast
corner), and LVS, antennas, routing, equivalence, the RTL match, gate
simulation, coverage (lines 100 %, branches 99.8 %) and mutants (100 %, 90 %
in control logic) passed.
