r12: test-mode timing and views
===============================

Release 1.0 held scan_en at 1 in the shift mode by case analysis, so the
switch between shift and capture was never timed, and its models came from
the func constraints alone. r12 is the flow run with the constraints of
release 1.1 (commit 6deeaa5 and later), in which only scan_mode is held high
in shift and scan_en takes the 16 ns scan budget against each clock. The
flow mode's commands did not change, and neither did the layout. The run
then built the new views and ran the project's checks and the sign-off
command with ``--record`` on its database.

Constraints
-----------

scan_en has an input delay against core_clk and one against ring_clk, each
from that clock's mean arrival, because the tester gives it in the same
40 ns cycle to the registers of both clocks, each clock from its own pin.
Three forms were tried on release 1.0's database (r09c) before the flow run:

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - two false paths ``-from <clock> -through scan_en -to <other clock>``
       for the arrival against the other clock
     - sign-off ``constrained`` failed: 907 and 3,472 endpoints of paths
       between the clocks without a bound
   * - bounds between the clocks from the registers in shift, hold timed
       between the clocks for scan_en
     - ``slack`` failed at the fast corner, hold -0.027 ns, scan_en against
       ring_clk at a core_clk register (the ring tree is 0.24 ns shorter)
   * - bounds between the clocks from the registers in shift, hold false
       path between the clocks kept as before
     - every timing check passes; each register keeps its hold check
       against its own clock

The third form is in the constraints. The arrival against the other clock is
timed for setup as a path between two 40 ns clocks and has no hold check,
like every path between the clocks. The delivered ``ldpcd_shift.sdc`` grew
from 47 KB to 328 KB, because write_sdc lists the registers of the bounds
one by one.

Shift timing before and after
-----------------------------

Sign-off figures in shift, r11 (release 1.0) against r12. The worst paths in
shift are the same ones as before (the crossing bounds for setup, a
functional path for hold), so the worst slack does not move.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - scan_en endpoints timed
     - 0 (case analysis)
     - 3,472 on core_clk, 907 on ring_clk
   * - timed endpoints, both modes
     - 20,073
     - 24,452
   * - worst setup in shift, slow / typ / fast
     - 1.515 / 3.715 / 4.944 ns
     - 1.515 / 3.715 / 4.944 ns
   * - worst hold in shift, slow / typ / fast
     - 0.190 / 0.099 / 0.050 ns
     - 0.190 / 0.099 / 0.050 ns
   * - excepted endpoints
     - 3,186
     - 7,565

scan_en alone (``make check-scan-en``, ``r12/scan_en_timing.rpt``):

.. code-block:: text

   scan_en_timing: slow core_clk  setup 3472 endpoints, worst 19.410 ns  hold 3472 endpoints, worst 0.500 ns
   scan_en_timing: slow ring_clk  setup 907 endpoints, worst 17.986 ns  hold 907 endpoints, worst 1.295 ns
   scan_en_timing: typ core_clk  setup 3472 endpoints, worst 21.081 ns  hold 3472 endpoints, worst 0.317 ns
   scan_en_timing: typ ring_clk  setup 907 endpoints, worst 19.845 ns  hold 907 endpoints, worst 0.740 ns
   scan_en_timing: fast core_clk  setup 3472 endpoints, worst 22.044 ns  hold 3472 endpoints, worst 0.198 ns
   scan_en_timing: fast ring_clk  setup 907 endpoints, worst 20.930 ns  hold 907 endpoints, worst 0.440 ns

No repair was needed, so the ECO stage did nothing new.

Layout against release 1.0
--------------------------

The flow ran from synthesis in an empty build folder at 8 threads (72
minutes). Its synthesized netlist, final DEF and final netlist are byte for
byte those of r09c, the database of release 1.0, and strmcmp finds no
difference between the two GDS files, which differ only in their time
stamps. The rebuilt LEF and func models equal the committed ones.

Models
------

``make check-models``, six sessions (``r12/check_models.txt``). The shift
models have eight more comparisons, the arcs of scan_en against both clocks.
scan_mode has no arc in either mode and scan_en none in func, each reported
as constant by case analysis.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - comparisons
     - largest difference
   * - func
     - slow / typ / fast
     - 594 each
     - 0.08 / 0.05 / 0.49 %
   * - shift
     - slow / typ / fast
     - 602 each
     - 0.08 / 0.05 / 0.49 %

Abutted pair in shift
---------------------

``r12/abutted_pair_shift_fast.rpt``, worst slack in ns at the fast corner:

.. code-block:: text

   scan enable, core        22.059      0.188        2        2
   scan enable, ring        20.945      0.451        2        2
   scan input, core         23.203      0.067        8        8
   scan input, ring         22.606      0.128        1        1
   scan output, core        23.269      0.107        8        8
   scan output, ring        22.724      0.189        1        1
   chain link, core         37.731      0.536        8        8
   chain link, ring         37.381      0.595        1        1

The chain link is a 1,636.8 um unbuffered chip wire with 0.3 ns of clock
skew between the instances. At the slow corner its slew at the east scan_in
is 2.25 ns against the kit's 2.507 ns, and its load on scan_out (0.321 pF)
lies past the model's table (0.300 pF). The check reports both and judges
neither.

Chains
------

``scripts/scan_chains.tcl`` traced the nine chains (4,347 flops) from the
final database, equal to the stitch report. ``scripts/scan_shift`` passed on
the chain description, with both clocks, core_clk alone and ring_clk alone,
no mismatch at any listed flop (``r12/scan_shift.rpt``).

Not done in this run
--------------------

The sign-off command ran on r12's database with ``--record``. It wrote
``runs/signoff.csv`` (three figures changed from r11: timed endpoints 24,452,
excepted endpoints 7,565, exceptions 9) and had passed its checks up to
``lvs`` when the machine was restarted, during its last checks (``drc``,
``faults``, ``goals``). That run therefore gave no verdict, and r12's build
folder was lost with the restart. The sign-off of release 1.1 is run r13, a
``make signoff`` from a clean checkout of the commit that holds this
``runs/signoff.csv``, followed by a ``--record`` run on r13's database to
check that it writes the same figures.
