r25: make signoff of release 1.4
================================

Made with commit 004de12 by ``make signoff`` in a fresh clone, into an
empty build folder. The 140 MHz part's flow and ECO ran at 8 threads, the
grade's flow beside them at 6. The command took 119 min and printed
``39 passed, 0 failed`` (``r25/make_signoff.txt``).

Commit 004de12 differs from bc05eaf, the commit of the last stage that r24's
build redid, only in documents, records, the pending list and the views of
``views/release_1_4``, so r25 is the one ``make signoff`` that r24 lacked.

Databases
---------

All three came out byte for byte as r24's (MD5 of ``6_final.def``):

.. code-block:: text

   start database (build/ldpcd)        4634ae97462bef89d9d0de90b0bce682
   140 MHz part, ECO (build/saturation) f1bcadd38f71e99d07eda91e3ac32ff2
   150 MHz grade (build/ldpcd_150)     d9285885df35343dae4db3882d2bf0de

The flow took 3,582 s, the grade's flow 5,680 s and the ECO 1,331 s. The
own steps' figures (clock tree, SRAM clock spread, utilization, model
differences, scan_en timing, pair and row checks, scan shift) equal r24's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ldpcd: 32 passed             setup +0.263 ns, hold +0.050 ns, 68.7 mW
   SIGNOFF PASS ldpcd_saturation: 33 passed  setup +0.019 ns (shift recovery), hold +0.050 ns, 68.9 mW
   SIGNOFF PASS ldpcd_150: 32 passed         setup +0.257 ns, hold +0.050 ns, 73.4 mW
   own steps: 36 passed, 0 failed

After it the pending list was emptied (commit af18e29), and on the same
build folder:

.. code-block:: text

   signoff run signoff/ldpcd_saturation.toml --record    SIGNOFF PASS ldpcd_saturation: 32 passed; not applicable: levels, record
   signoff run signoff/ldpcd_saturation.toml --release   SIGNOFF PASS ldpcd_saturation: 33 passed (rebuilt 8 of 8)
   signoff run signoff/ldpcd_150.toml --release          SIGNOFF PASS ldpcd_150: 32 passed (rebuilt 8 of 8)

The record run wrote the 140 MHz part's rows of ``runs/signoff.csv`` from
the final ECO database (setup +0.019 ns); before it they held the figures
of the ECO one repair earlier (setup -0.070 ns). The release runs compared
the committed views of ``views/release_1_4`` and ``views/release_1_4_150``
with the rebuilt ones. Their outputs are ``r25/record_140.txt``,
``r25/release_140.txt`` and ``r25/release_150.txt``. As in r24, the start
database had the plain sign-off run only.
