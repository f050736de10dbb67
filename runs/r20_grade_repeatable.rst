r20: a repeatable build of the 150 MHz grade, and its sign-off
==============================================================

The grade's detailed route had differed between r18 and r19 from its first
iteration. We compared the stage databases of the two builds, which had the
same inputs by their stamps. Synthesis through 3_place.odb were equal, and
4_cts.odb was not, while the two CTS logs were equal line for line. The DEFs
of the two trees differed only in the order of 16 balance buffers
(``clkbuf_u_bank_k1_j1_delay9713`` to ``9728``) and the leaves they drive.

Cause and fix
-------------

The branch balance in ``flow/cts.tcl`` walked its leaf nets in the order of
``lsort -unique`` on odb handles, and the SRAM clock pins chose among leaves
at an equal distance by the same order. A handle names the object's address,
which moves from run to run. Release 1.1 inserts no balance buffer and was
not affected, while the grade inserts 16. Both lists are now ordered by
database id (commit 35ba564).

The CTS stage alone was run three times on r19's 3_place.odb. Two grade runs
at 6 threads gave equal databases, and the release run at 8 threads gave r19's
4_cts.odb byte for byte.

Two builds of one commit
------------------------

Two clean clones of 35ba564 built the grade side by side at 6 threads
(``make grade-views GRADE_CORES=6``, 11,682 s and 11,722 s, with release
1.1's flow and ECO at 8 threads in the first clone). The database files of
5_1_grt.odb differ in bytes between the two, but their DEF and route guides
are equal, as release 1.1's 5_1_grt.odb also differs from r19's without
any effect on its DEF. Every later output compared equal.

.. list-table::
   :header-rows: 1

   * - file
     - build A
     - build A'
   * - ``ldpcd_150/4_cts.odb`` (md5)
     - 2013ad1a7a31
     - 2013ad1a7a31
   * - ``ldpcd_150/6_final.def`` (md5)
     - 52dfbfaa9245
     - 52dfbfaa9245
   * - views: LEF, netlist, six Liberty files, chains, pins, SDC
     - equal
     - equal
   * - ``ldpcd/6_final.def`` (sha256, release 1.1)
     - 9af5a289...
     - not built
   * - ``saturation/6_final.def`` (sha256, release 1.2)
     - 3277fd34...
     - not built

The GDS and SPEF views carry a date in their headers and were not compared.
The committed grade views in ``views/release_1_3`` come from build A. The
LEF is byte-equal to ``views/ldpcd.lef``.

Removing the trial settings of r17 from global placement and global route
left release 1.1's database byte-equal (9af5a289..., build A). The ECO was
rebuilt on it in build A (``make eco``), and its 6_final.def equals r19's
(sha256 3277fd34...).

Sign-off of build A
-------------------

``signoff run signoff/ldpcd_150.toml -j 6 --record`` on build A, with the
new ``[[rebuilt]]`` entries for the grade's Liberty and chain description,
took 2,188 s (``r20/signoff_150_record.txt``)::

   PASS  rebuilt      8 of 8 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ldpcd_150: 31 passed; not applicable: levels, faults, record

.. list-table:: Figures of build A
   :header-rows: 1

   * - figure
     - release 1.1 (r13, r19)
     - 150 MHz grade (r20)
   * - setup, slow, func / shift
     - +0.512 / +1.515 ns at 7.142 ns
     - +0.260 / +0.718 ns at 6.666 ns
   * - hold, fast
     - +0.050 ns
     - +0.051 ns
   * - power on the workload
     - 67.4 mW over 398 us (26.8 uJ)
     - 73.2 mW over 373 us (27.3 uJ)
   * - IR drop
     - 0.10 % (1.26 mV)
     - 0.10 % (1.19 mV)
   * - cycles per decided position
     - 2,121
     - 2,123
   * - synthesized cells, placed cells
     - 20,451, 28,819
     - 20,668, 29,112
   * - core clock insertion, skew (slow)
     - 2.326, 0.341 ns
     - 2.385, 0.293 ns
   * - global route overflow, extra iterations
     - 0, 7
     - 0, 4

The clock figures of the grade come from ``scripts/clock_report.tcl`` on build
A. The floorplan check on its placed and final databases passed, with 53.4 %
starting utilization. The scan shift of build A' passed through every chain
(ring chain 894 flops, no mismatch).

Paths by class
--------------

``scripts/path_classes.tcl`` took the worst path of each class from the
final databases, with the flow's extraction and one corner per session
(``r20/grade_*.txt`` and ``r20/release_1_1_*.txt``).

.. list-table:: Worst setup / hold slack in ns, func
   :header-rows: 1

   * - class
     - release 1.1 slow
     - grade slow
     - release 1.1 fast
     - grade fast
   * - SRAM output to register
     - +1.007 / +4.958
     - +0.368 / +4.953
     - +4.772 / +1.790
     - +4.220 / +1.788
   * - register to SRAM input
     - +4.435 / +0.190
     - +3.887 / +0.183
     - +5.930 / +0.053
     - +5.417 / +0.051
   * - core register to register
     - +0.512 / +0.244
     - +0.330 / +0.248
     - +4.545 / +0.050
     - +4.226 / +0.051
   * - ring register to register
     - +32.556 / +0.246
     - +31.670 / +0.260
     - +36.738 / +0.050
     - +36.457 / +0.052
   * - LLR inputs
     - +2.083 / +0.481
     - +0.896 / +0.804
     - +3.524 / +0.145
     - +2.769 / +0.263
   * - llr_ready
     - +3.943 / +0.393
     - +3.337 / +0.502
     - +4.230 / +0.138
     - +3.693 / +0.192
   * - dec_ready
     - +0.516 / +0.955
     - +0.260 / +0.654
     - +2.277 / +0.276
     - +1.835 / +0.190
   * - decoded outputs
     - +1.775 / +0.486
     - +1.330 / +0.449
     - +2.757 / +0.139
     - +2.295 / +0.123
   * - ring inputs
     - +17.677 / +0.632
     - +17.445 / +0.835
     - +21.156 / +0.168
     - +21.099 / +0.222
   * - ring outputs
     - +20.349 / +1.132
     - +17.420 / +1.252
     - +22.037 / +0.447
     - +21.096 / +0.440
   * - scan_in, scan_out
     - +2.778, +3.088 / +0.384, +0.380
     - +2.142, +2.232 / +0.295, +0.385
     - +3.825, +3.924 / +0.080, +0.095
     - +3.322, +3.324 / +0.096, +0.151
   * - resets (setup only)
     - +4.520
     - +4.002
     - +6.001
     - +5.503
   * - core to ring, ring to core (setup only)
     - +6.274, +6.178
     - +5.585, +5.727
     - +6.811, +6.763
     - +6.277, +6.295

In shift the classes of the core clock move to the 40 ns period. The worst
shift paths are the resets (+1.515 ns for release 1.1, +0.718 ns for the
grade, slow) and scan_en with the 16 ns budget (setup +17.986 and +17.483 ns
slow, hold +0.198 and +0.224 ns fast).

The grade's worst setup path is dec_ready to the enable of the decision
buffer's clock gate (+0.260 ns). It has a port budget and a clock gate
setup, and it moves with the core period.

Exceptions
----------

``scripts/exception_endpoints.tcl`` counted the grade's exceptions on build
A' in the func, shift and flow modes (``r20/exceptions_grade.txt``). The
sign-off modes give 934 endpoints in func and 6,818 in shift, 7,752 in
all, against 7,753 for release 1.2. The one endpoint less is the A pin
that release 1.2's reset bound reached in shift. The grade's netlist is
synthesized anew, and its reset paths in shift end only at RESET_B pins.
The two setup false paths of the flow mode are counted in the flow mode
only, since the sign-off modes do not set them.

Pictures
--------

``r20/grade_route.png`` is the routed grade (build A'), and
``r20/grade_congestion.png`` the congestion map of its final global route,
which ``make grade-image`` draws by running that route again on
5_1_grt.odb. The rerun ends with 0 overflow and 16.52 % usage, against
16.54 % in the flow's report, which was taken before the repairs of that
stage.

CI in lanes
-----------

``scripts/ci.sh`` now runs its independent steps in six lanes side by side.
The first run (d370eac, ``r20/ci_d370eac.txt``) failed one step and exited
with an error, as it must. The grade's floorplan check had read release
1.1's placed database, which ``check-floorplan`` names unless told
otherwise, and that database did not yet exist when the grade's lane reached
the check. In r19 and earlier that check therefore judged release 1.1's
placement, not the grade's. ``check-floorplan`` now passes the build's own
placed database, and the grade's passes (53.4 %). The second run
(99a327b, ``r20/ci_99a327b.txt``) passed 18 of 18 in 588 s, against 1,658 s
for r19's CI.

.. list-table::
   :header-rows: 1

   * - commit
     - steps
     - wall time
   * - 8999ea4 (in series)
     - 18 passed
     - 1,658 s
   * - d370eac (lanes)
     - 17 passed, 1 failed
     - 709 s
   * - 99a327b (lanes)
     - 18 passed
     - 588 s

Not run or not compared
-----------------------

* ``make signoff`` from a clean checkout was not run for this commit, so
  release 1.3 is not signed off by a release run.
* The ECO's sign-off (``ldpcd_saturation``) was not run again after r19.
* The grade's model, pair, row and scan_en checks ran on build A' and
  passed (largest model difference 0.23 %, scan_en setup +17.483 ns and hold
  +0.224 ns). The RTL tests of release 1.2 were not run again.
* A run of the own checks from another clone rebuilt parts of build A's grade
  stages because the stamps hold the RTL paths of the clone. It was stopped in
  detailed routing. Sign-off had ended before that, and 6_final.odb was
  not touched.
