r21 to r24: the reset handshake mend, and both parts laid out again
===================================================================

A core reset shorter than about one ring period could let the ring capture
a status staging that changed less than a nanosecond before the capture
edge. Runs r21 to r24 built both delivered parts with the mend, and r24
signed them off.

Cause and mend
--------------

The ring learnt of a core reset only through u_core_running_sync, which
samples core_running at ring edges, so a pulse with the reset synchronizer's
two core cycles could pass unseen or be seen one edge late. The core's half
of the status handshake started again as soon as its own synchronizers
refilled, about 43 ns after the pulse, and loaded a new staging while the
ring's status_capture had already been decided from an acknowledge sampled
before the reset.

In ``rtl/ldpcd_config_crossing.sv`` (commit d6899d3) a domain now starts
running only after the other domain has seen it stopped and has cleared its
own half of both handshakes. Each domain registers that state
(``ring_clear``, ``core_clear``) and passes it through a two-flop
synchronizer of its own to the other domain, whose running flag then rises.
Every part of both handshakes is gated by its own domain's running flag.
This does not rest on the ratio of the clocks. In steady operation the
handshakes run as before, one snapshot every 6 ring cycles.

Test
----

``tests/unit/crossing_reset_sweep_tb.sv`` sweeps reset pulses of 1, 2, 5,
10, 20, 35 and 45 ns in 1 ns steps over a whole snapshot cycle (240 ns) and
a whole copy cycle (345 ns) at 7.142 and 40 ns, at the four clock phases of
the crossing bench, and core and ring pulses with a 23.3 ns core against a
17.9 ns ring and a 40 ns core against a 17.9 ns ring. Its monitors check
that the status staging is steady for two ring periods before every
snapshot edge and the configuration staging for two core periods before
every shadow load, rebuild each capture with route delays of 0 to 7 ns per
bit to show a mixed read, and check that both handshakes recover after
each pulse. ``r21/crossing_sweep_before.txt`` and
``r21/crossing_sweep_after.txt`` hold the summaries of
``tests/unit/run_ring.sh`` with ``RTL_DIR`` at the crossing of commit
7c39806 and at d6899d3.

.. list-table::
   :header-rows: 1

   * - run
     - sweep
     - before the mend (torn of tried)
     - after
   * - phase_0 to phase_3 (7.142 / 40 ns)
     - status snapshot, core pulses
     - 486, 488, 497, 489 of 1,687 each (29 to 34 with a mixed read)
     - 0
   * - phase_0 to phase_3
     - configuration copy, core pulses
     - 380 or 381 of 2,415, all of them status tears; no copy tear
     - 0
   * - slow_core (23.3 / 17.9 ns)
     - both handshakes, core and ring pulses
     - 0
     - 0
   * - slower_core (40 / 17.9 ns)
     - configuration copy, ring pulses
     - 190 of 2,198 (8 with a mixed read)
     - 0

Before the mend, about 29 % of the core pulses broke the two-ring-period
rule, not 7 of 723, because a torn handshake stays out of step until the
next reset: it captured every two ring periods instead of six, with the
staging changing 12 to 18 ns before each capture. The copy handshake showed
no tear from a core pulse at any ratio tried, since the core raises a new
request only after it has seen the acknowledge low, and its acknowledge and
ring-running synchronizers refill at the same edge. A short ring reset did
tear the copy where the core period exceeds two ring periods (9 tears at a
30 ns core, 194 at 90 ns). That lies outside the specified clocks, and the
mend covers it. Reverting each half of the mend on its own gave status
tears at 7.142 / 40 ns (core half) and copy tears in slower_core only (ring
half). The whole unit run set takes about 24 s.

Test sequence
-------------

The shift constraints have no hold check between core_clk and ring_clk,
while the test sequence gave one capture pulse on both clocks in one
40 ns tester cycle. The sequence now captures with one clock per tester
cycle, core_clk first (integration notes, Test sequence), and says what
pattern generation must assume for the registers that receive a crossing.
The reasons of the hold exceptions in both constraint files and in the
specification rest on that sequence. No layout change follows from it.

Layout runs
-----------

r21 (commit d6899d3, make grade and make backend side by side)
   The 140 MHz part's global route overflowed (``r21/first_global_route.txt``,
   total 925 on a band of capacity-free cells along the macro rows), with 11
   clock leaf buffers up to 215 um from their sinks, the cause that r17 found
   in the grade. The stray leaves, the fanout split and the global route
   adjustments of the grade became the flow's own (commit f37ee2d), and the
   grade's settings file went. The grade's build was stopped.

r22 (commit f37ee2d)
   Both parts routed with 0 violations. The 140 MHz part's flow closed at
   +0.168 ns (flow mode, slow), and its ECO stopped in ``eco/repair.tcl`` on
   RSZ-0074 after the edit had loaded the scan_en fanout trees with the new
   scan flops: 120 endpoints under the flow mode's crossing bound on scan_en
   at the ring_clk registers, worst -0.991 ns (``r21/second_build.txt``). A
   sign-off run of the grade failed only ``electrical`` (wire12242/X at
   304.7 fF against 300 fF at slow) and ``rebuilt``, since the flow's ECO
   rounds counted slew misses only (mend in commit d7ade03). It was stopped
   before gatesim, mutants, drc and faults.

r23 (commit d7ade03, make signoff, stopped after the flows)
   The grade closed (+0.258 ns, no electrical miss), and its database
   equalled r22's up to detailed routing. The 140 MHz part had also been
   given the grade's flow budgets for the test controls (commit 05ba461). Its
   route repair did not converge: -0.164 ns after the first round, -1.031 ns
   after the second, -1.300 ns after the ECO rounds, on the loader's paths
   from u_bank_address.llr_read_enable through long buffered wires. Commit
   05e22e4 returned its constraints to r22's, and the ECO's setup buffering
   now ends with a log line at RSZ-0074, as the flow's route repair already
   does, so that sign-off judges what is left.

r24 (commit 05e22e4)
   See below.

r24: both parts from a clean checkout
-------------------------------------

A clean clone of 05e22e4 with an empty build folder ran the flows of
``make signoff`` as make targets: ``make backend views eco eco-views`` at 8
threads beside ``make grade grade-views`` at 6 (4,340 s and 4,563 s for the
two flows). The start database came out equal to r22's and the grade's to
r23's (6_final.def md5 4634ae97 and d9285885), so the build repeats across
clones and across the changes that touched only other parts.

The first sign-off run of the ECO failed ``electrical`` with 14 pins over
the fanout limit of 8 (eco_saturation_191/Y 16, _31242_/Y 13). The edit
leaves loads that find no room in a buffer tree on their net for the
repair, and ``eco/repair.tcl`` called repair_design only for slew or
capacitance misses. It now sets the fanout limit and counts the nets over
it itself (0e877d9 and its follow-up), because the timer's own count
crashed with signal 11 in CheckFanouts::check. Only the ECO's repair stage
and later were built again, on the same start database: 15 nets over the
limit before repair_design, 24 cells added, 64 nets routed again.

The ``--record`` run on that ECO then failed only ``slack``: the recovery of
the new flops in shift missed by 0.070 ns at the slow corner (core_rst_n to
u_loader.saturated[9]/RESET_B, 8 of 737 endpoints), since repair_design had
built its fanout trees on the reset nets of sg13g2_buf_1. Its buffers now
take sg13g2_buf_4 (bc05eaf), which leaves +0.019 ns on that path; the
functional setup slack is +0.260 ns. The 140 MHz part's rows of
``runs/signoff.csv`` come from that ``--record`` run, and the ``--release``
run on the final ECO compared its figures with them under the record's 2 %
rule (setup -0.070 against +0.019 ns, within 0.143 ns).

The own checks on the pair failed once, in the sign-off run of the start
database, where two planted faults could not pass on a clean copy: the
pair check's derate rule compared the worst hold path without derates
(falling edge at u_east/ring_in_first) with the worst one with them (rising
edge of the same pin). The rule now compares the same endpoint and edge
(8b11e8c), and gives 0.9500 and an unchanged hold check as it should.

.. list-table:: Sign-off, run r24
   :header-rows: 1

   * - database
     - run
     - verdict
     - setup / hold (ns)
     - power
   * - ECO's start (``build/ldpcd``)
     - ``signoff run signoff/ldpcd.toml``
     - SIGNOFF PASS ldpcd: 32 passed
     - +0.263 / +0.050
     - 68.7 mW
   * - 140 MHz part (``build/saturation``)
     - ``--record``, then ``--release``
     - SIGNOFF PASS ldpcd_saturation: 33 passed
     - +0.019 (shift recovery; func +0.260) / +0.050
     - 68.9 mW
   * - 150 MHz grade (``build/ldpcd_150``)
     - ``--release`` (figures recorded on r23's equal database)
     - SIGNOFF PASS ldpcd_150: 32 passed
     - +0.257 / +0.050
     - 73.4 mW

``r21/release_150_r24.txt``, ``r21/release_140_r24.txt``, ``r21/signoff_140_record_r24.txt`` and ``r21/signoff_start_r24.txt`` hold the verdict lines, and
``r21/own_checks_r24.txt`` the 30 own steps of ``make signoff``, run one
by one on the same build (the ECO's own steps again after each rebuild of its repair stage). ``make signoff`` itself did not run as
one command in r24.

What was not run or not checked
-------------------------------

* ``make signoff`` as one command from a clean checkout of the final commit.
  Its flows, own steps and sign-off runs ran separately on r24's build, and
  the commits after 05e22e4 change the ECO's repair stage (rebuilt in r24),
  the pair check, views, records and documents.
* The sweep's slow-core runs (40 ns against 17.9 ns) lie outside the
  specified clocks. The bench checks the staging against fixed rules of two
  ring or two core periods and models route delays up to 7 ns per bit, not
  metastability.
* The post-reset snapshot edges in the interface notes are derived from the
  handshake; the testbench's ring_regs run saw at most the 8th edge after a
  core reset and the 10th after a ring reset, within those bounds.
