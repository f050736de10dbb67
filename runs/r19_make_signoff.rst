r19: make signoff of release 1.1, the ECO and the 150 MHz grade
================================================================

Made with commit 8999ea4 by ``make signoff`` in a fresh clone beside the
locked limits, into an empty build folder. Release 1.1 and the ECO ran at 8
threads, the grade at 6, its flow beside release 1.1's from the start.
``r19/make_signoff.txt`` holds the steps that had ended when this record was
written.

Release 1.1 came out byte for byte as r13 to r17 (6_final.def
9af5a289...), with the flow's stages now reading the grade's settings, the
route stage's report fix and the new ECO check in place. The flow took 6,743 s
against 2,116 s in r16, because the grade's flow and CI ran beside it.

The grade
---------

The grade's flow repeated r18's settings, but its detailed route did not
repeat r18's exactly (12,402 violations after the first iteration against
12,299, and -0.913 ns against -0.907 ns before repair), so two runs of the
grade at 6 threads need not give the same database. Release 1.1's flow at 8
threads has repeated exactly since r13.

.. code-block:: text

   5_1_grt   no overflow, 5 extra iterations; slow setup +0.193 ns, fast hold +0.046 ns
   5_2       0 router and 0 antenna violations; before repair slow setup -0.913 ns
             after two repair rounds: slow setup +0.076 ns, fast hold +0.051 ns, 31 slew pins
   5_3       round 1: 31 nets over the limits, 3 drivers upsized, 28 buffers; round 2 not needed
             slow setup +0.091 ns, fast hold +0.049 ns (flow), 0 slew or capacitance pins
   6_final   scan shift: pass, 9 chains (ring chain 894); LEF byte-equal to views/ldpcd.lef

Verdicts when this record was written
-------------------------------------

* Release 1.1: ``SIGNOFF PASS ldpcd: 32 passed`` (setup +0.512 ns, hold
  +0.050 ns), and every own step of release 1.1 passed.
* Release 1.2's ECO: every own step passed (eco to eco_image); its sign-off
  run had not ended.
* The grade: the flow, the views, the floorplan checks passed; the rest of
  its own steps and make signoff's sign-off run of the grade had not ended.
  A second sign-off run of the grade on the same build
  (``signoff run signoff/ldpcd_150.toml --record``, started when the grade's
  views existed) had passed 29 checks, among them slack, lvs, equiv,
  electrical, frozen, antenna, ir, bench, coverage and mutants
  (``r19/signoff_150_partial.txt``), and had not ended drc, goals, faults
  and record.

The session ended before these runs did, so the grade is not signed off:
no SIGNOFF PASS was seen for ldpcd_150 or, in this run, for
ldpcd_saturation. The grade's Liberty and chain description in
``views/release_1_3`` were copied from r19's grade build and are not yet
named by a [[rebuilt]] check. CI passed 18 of 18 on commit 8999ea4
(``r19/ci_8999ea4.txt``).
