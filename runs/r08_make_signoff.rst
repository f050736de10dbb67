r08: make signoff with the sign-off corners' wire capacitance in the flow
=========================================================================

Made with commit fb0a768 ("Flow times routed stages with the sign-off
corners' wire capacitance"), by ``make signoff`` in a fresh clone with an
empty build folder. The flow took 65 minutes at 8 threads, the sign-off 35.

The only change to the layout against r07 is how the flow reads its routed
extraction. Route repair, the ECO and the clock report now read one copy of
the SPEF per corner, with the capacitance unit at 1.12 pF (slow) and 0.88 pF
(fast) as sign-off does. Route repair then saw the slow-corner setup at
-0.229 ns instead of a nominal figure, and the ECO closed it.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - flow after the ECO, setup, slow
     - +0.357 ns (nominal wires)
     - +0.223 ns (sign-off wires)
   * - sign-off setup, slow
     - -0.030 ns (2 endpoints)
     - +0.219 ns (dec_ready to the decision buffer's clock gate)
   * - sign-off hold
     - +0.039 ns
     - +0.050 ns
   * - ECO nets over the limits, round 1 / round 2
     - 16 / 1
     - 20 / 1
   * - cell area, sign-off
     - 525,539 um2
     - 525,973 um2

Every step of ``make signoff`` passed but two:

* the model check, on the early clock-to-output of ``llr_ready`` (5.81 ns in
  the slow model against 3.10 ns in the block, 91 %) and ``dec_last``
  (14 %), as in r07 and listed in ``signoff/pending``;
* the sign-off command, on ``record`` only: cell area, power, wire length and
  timed endpoints had moved by more than 2 % from r05's recorded figures
  with the SRAM wrappers' own registers and the new ECO.

The verdict was::

    SIGNOFF FAIL ldpcd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``runs/signoff.csv`` was renewed afterwards from this run's database by
``signoff run --only placement,power,routing,slack,constrained --record``.
A whole ``signoff run`` on the same database, with commit c5354b5 and
``-D build`` pointing at it, then gave::

    SIGNOFF PASS ldpcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other figures of the run: DRC and LVS clean, drop 0.13 % (1.56 mV) at
69.5 mW, core clock insertion 2.443 ns and skew 0.355 ns with the macros
counted (own script, sign-off wires), SRAM spread 0.051 ns, 574 SRAM inputs
traced to their own wrapper's registers, nine scan chains shifted with no
mismatch, utilization of the notched core 47.9 % at placement. The abutted
pair passed at slow and fast (ring setup +31.9 ns, worst hold +0.089 ns on
the dec outputs at fast). ``r08/`` holds excerpts of the flow's reports.
