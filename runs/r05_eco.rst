r05: ECO on the routed database
===============================

Made with commit a53aa4b ("Final report takes the router figures of the ECO
stage"), from r04's routed database; the stages before the ECO are unchanged
between the two commits.

Both timing misses of r04 came from the difference between the flow's
nominal extraction and the sign-off slow corner, which has 12 % more wire
capacitance. The ECO stage (``flow/eco.tcl``) reads r04's routed database
and its extracted parasitics and then:

* sizes up each driver that is over a 2.0 ns slew target on its extracted
  wires, to the next stronger size of the same function (2 drivers);
* repairs slew and load with 30 % margin, setup with 0.3 ns margin and hold
  with 0.05 ns;
* legalizes, reroutes only the 196 nets of new, moved or resized cells, and
  repairs antennas (2 rounds, 0 left, 0 router violations).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - r04
     - r05
   * - setup slack, func, slow
     - -0.179 ns (1 endpoint)
     - passes (39 of 39 slack items)
   * - slew pins over, slow
     - 40
     - 14
   * - capacitance pins over, slow
     - 2
     - 0
   * - slew pins over, typical
     - 2
     - 6 (LLR buffer 0 A_DIN)

The remaining slow-corner misses are on a few nets whose drivers have no
stronger size (worst ``u_bank_address.a_shift[38]`` D at 3.52 ns against
2.51 ns); they need a buffer on the routed net, which the ECO does not insert
yet. The typical-corner misses on LLR buffer 0's A_DIN pins appeared with the ECO;
their paths were not read yet. Everything else passed again, and the DRC
deck ran on a GDS that still has the off-grid strap ends of r04, since the
floorplan change that removes them came after this run.

The verdict was::

    SIGNOFF FAIL ldpcd (not signed off): 27 passed; failed: drc, electrical

The static drop with the supply entering at the TopMetal2 crossings was
0.10 % (1.18 mV) at 67 mW on the workload run, against 3 % per rail.

``runs/signoff.csv`` holds this run's main figures (written by
``signoff run --record``), for the record check of later runs.
