Runs
====

One row per run of the flow that decided something. Slack is the worst at
the slow corner (setup) and at the fast corner (hold), in ns, from the flow's
own reports at the stage reached; sign-off figures are marked as such. Area
is the standard-cell area in um2 without fill. A run record (``rNN_*.rst``)
gives the cause and the fix. ``place.png`` shows r04's placed block and
``route.png`` r09c's routed block (r11 and r12 rebuilt that layout);
``r04/``, ``r08/``, ``r09/``, ``r12/``, ``r13/``, ``r15/``, ``r16/``, ``r17/``, ``r19/``, ``r20/``, ``r21/`` and ``r25/`` hold report excerpts and pictures. ``make_stamps.rst`` records the check of the rebuild stamps.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - note
   * - r01
     - detailed placement
     - -0.49
     - -0.49
     - -0.67
     - -
     - -
     - 445,330
     - first synthesis, first outline 1,700 x 1,740 um, 45.9 %
   * - r02
     - detailed placement
     - +0.22
     - 0.00
     - -0.67
     - -
     - -
     - 445,695
     - outline 1,680 x 1,700 um, 47.5 %; hold is the SRAM inputs before repair
   * - r03
     - global route
     - +0.20 (place), -1.53 (groute)
     - 0.00 (place)
     - -0.66
     - 0
     - -
     - 446,039
     - wider, lower outline 2,240 x 1,160 um with row 4 west of the notch, 52.4 %;
       its clock tree reached 3.33 ns insertion against 2.7 ns, not adopted
   * - r04
     - GDS, sign-off
     - -0.179 (sign-off)
     - -0.179 (sign-off)
     - +0.040 (sign-off)
     - 0
     - 20 (TopMetal1 off grid)
     - 508,380 (sign-off)
     - frozen RTL, full flow; sign-off failed slack, electrical, drc
   * - r05
     - GDS after ECO, sign-off
     - +0.286 (sign-off)
     - 0.00 (sign-off)
     - +0.019 (sign-off)
     - 0
     - 20 (TopMetal1 off grid)
     - 508,789 (sign-off)
     - ECO stage on r04's routed database; slack passes
   * - r06
     - make signoff, commit aab3da0
     - +0.200 (sign-off)
     - 0.00 (sign-off)
     - -0.071 (sign-off)
     - 0
     - 0
     - 508,874 (sign-off)
     - first whole make signoff; grid fix clean, hold miss after the old ECO
   * - r07
     - make signoff, commit 1a1c6e8
     - -0.030 (sign-off)
     - -0.042 (sign-off)
     - +0.039 (sign-off)
     - 0
     - 0
     - 525,539 (sign-off)
     - own SRAM registers, two-round ECO, views; flow read nominal wire capacitance
   * - r08
     - make signoff, commit fb0a768
     - +0.219 (sign-off)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 525,973 (sign-off)
     - flow reads the sign-off corners' wire capacitance; only record failed
   * - r09a
     - global route (stopped)
     - -
     - -
     - -
     - stopped at iteration 60
     - -
     - 460,611 (placement)
     - outline 1,680 x 1,540 um, 53.2 %, placement density 0.6; the bank
       address unit left channel 1 and the corridor overflowed
   * - r09b
     - route repair (stopped)
     - -0.076 (route repair 1)
     - -0.286
     - +0.047
     - 0
     - 0
     - -
     - placement density 0.7, global route clean; the second route repair
       stopped on RSZ-0074
   * - r09c
     - GDS, views, sign-off record
     - +0.512 (sign-off)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 525,842 (sign-off)
     - setup repair falls back without rebuffering on RSZ-0074; closure
       database, figures recorded in ``signoff.csv``, views committed
   * - r11
     - make signoff, commit dffd2c0
     - +0.512 (sign-off)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 525,842 (sign-off)
     - SIGNOFF PASS from a clean checkout, every project check passed;
       the same layout as r09c
   * - r12
     - GDS, views, sign-off record
     - +0.512 (sign-off)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 525,842 (sign-off)
     - release 1.1 constraints (scan_en timed in shift); the same layout as
       r09c, shift models and chain description committed; the ``--record`` run
       was cut off by a machine restart before its verdict
   * - r13
     - GDS, views, sign-off
     - +0.512 (sign-off)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 525,842 (sign-off)
     - release 1.1: SIGNOFF PASS from a clean checkout of 4e1acd8, every
       project check passed; figures equal to the recorded ones
   * - r14
     - GDS, views
     - +0.512 (flow)
     - 0.00 (flow)
     - +0.050 (flow)
     - 0
     - 0
     - 525,842
     - release 1.1 rebuilt from ee76945 as the ECO's start, byte-equal to r13
   * - r15
     - ECO to GDS, views, sign-off figures
     - +0.470 (sign-off)
     - 0.00 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 0
     - 531,543 (sign-off)
     - release 1.2 as an ECO on r14 (SATURATED), eleven attempts; 580 cells
       added, 309 removed, none moved or resized
   * - r16
     - make signoff, commit bc10ee6
     - +0.470 (sign-off, ECO)
     - 0.00 (sign-off)
     - +0.041 (sign-off, ECO)
     - 0
     - 0
     - 531,538 (sign-off, ECO)
     - release 1.1 and release 1.2's ECO from a clean checkout: SIGNOFF PASS
       for both, every project check passed; both layouts byte-equal to r14
       and r15
   * - r17
     - grade to global route; trials at global route
     - +0.193 (flow, trial L)
     - 0.00
     - +0.046 (flow, trial L)
     - 896 first, 0 in trial L
     - -
     - 464,985 (placed)
     - 150 MHz grade, first pass: global route overflows with release 1.1's
       settings; trials A to M, L taken; release 1.1 rebuilt byte-equal
   * - r18
     - grade through detailed routing; ECO removal check
     - -0.907 (flow, before repair)
     - -24.3
     - +0.010 (flow)
     - 0
     - 0
     - -
     - grade settings of r17 route clean; release 1.2's ECO with the removal
       check byte-equal, fault eco_sweep_live_cell caught
   * - r19
     - make signoff of 8999ea4 (cut off)
     - +0.091 (flow, grade)
     - 0.00
     - +0.049 (flow, grade)
     - 0
     - 0
     - -
     - release 1.1 SIGNOFF PASS and byte-equal; grade sign-off passed 29
       checks before the session ended; grade build not repeatable
   * - r20
     - grade GDS twice, sign-off
     - +0.260 (sign-off)
     - 0.00 (sign-off)
     - +0.051 (sign-off)
     - 0
     - 0
     - 532,225 (sign-off)
     - grade repeats (equal 6_final.def of two builds of 35ba564);
       SIGNOFF PASS ldpcd_150 with --record on build A; no make signoff
   * - r21
     - global route (140 MHz part)
     - -
     - -
     - -
     - 925
     - -
     - -
     - reset handshake mend (d6899d3); the 140 MHz part overflows with the
       former route settings, 11 stray clock leaves; grade stopped
   * - r22
     - GDS (140 MHz part), sign-off (grade)
     - +0.168 (flow, 140 MHz part)
     - 0.00
     - +0.050 (flow)
     - 0
     - 0
     - -
     - grade's settings serve every part (f37ee2d); ECO stopped on RSZ-0074 at
       -0.991 in the flow mode; grade failed only electrical (304.7 fF)
   * - r23
     - GDS, stopped
     - -1.300 (flow, 140 MHz part)
     - -71.6
     - +0.050 (flow)
     - 0
     - 0
     - -
     - 140 MHz part with the grade's test-control budgets does not converge;
       grade +0.258 (flow), sign-off passed all but rebuilt
   * - r24
     - GDS, sign-off, release
     - +0.263 (sign-off, start), +0.257 (sign-off, grade), +0.019 (sign-off, 140 MHz part)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 527,863 (start), 533,181 (grade)
     - 05e22e4 from a clean checkout; the ECO's repair mended twice on the
       same start database (fanout, reset recovery); SIGNOFF PASS for all
       three, --release for both parts; no make signoff as one command
   * - r25
     - make signoff, release
     - +0.263 (sign-off, start), +0.257 (sign-off, grade), +0.019 (sign-off, 140 MHz part)
     - 0.00 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0
     - 527,863 (start), 533,181 (grade)
     - make signoff of 004de12 from a clean checkout: 39 of 39 steps, SIGNOFF
       PASS for all three, r24's databases byte for byte; --release for both
       parts after the pending list was emptied
