Elwha-LDPCD integration notes
=============================

Four ``ldpcd`` instances stand in a row on the receiver chip, one per
proximity-link channel, abutted west to east. This note gives what the chip
team needs to place them unchanged. The port list and the ring protocol are in
the Elwha-LDPCD interface notes, the outline in the Elwha-LDPCD floorplan
notes.

Abutment and the ring
---------------------

* ring_out_* leave on the east edge at the same y offsets, bit for bit, as
  ring_in_* enter on the west edge, so the ring_out pins of one instance meet
  the ring_in pins of its east neighbour without added wiring.
* Each node registers every flit, so a flit takes one ring cycle per instance.
  Software addresses the instance n along the ring (counted from the ring's
  input, starting at 0) with hop count n and reads responses at the last
  instance's ring_out.
* The instances need no strap pins; they are identical.
* The ring budget is 16 ns in and 16 ns out at 25 MHz, counted from the mean
  clock arrival at the ring port registers. Both minimum budgets are 0 ns, so
  between neighbours the budgets leave no room for ring clock skew on hold.
  That room comes from the block's own margins, and the chip must keep within
  the skew assumed under "Hand-off views".

Notch
-----

The south-east notch (a quarter of the die width by a third of its height)
belongs to the chip, which places the demodulator's symbol-buffer SRAM there.
On the 1,680 x 1,540 um outline it spans x >= 1,260 um and y <= 513.335 um
from the block's south-west corner, 420 x 513.3 um. Nothing of the block is
drawn in it on any layer, and the block keeps a further 10 um clear around
it. The LLR input pins sit on the south edge in the strip just west of the
notch. The size of the chip's SRAM is not known to us, so its fit in the
notch is for the chip team to confirm.

Speed grades
------------

The block comes in two grades with the same function (release 1.4), the
same outline, notch, pins and pin order, and one abstract
(``views/ldpcd.lef``). The chip places either grade in the same row.

.. list-table::
   :header-rows: 1

   * - item
     - 140 MHz part
     - 150 MHz grade
   * - layout
     - the saturation ECO on the routed database of the sources without it
     - a layout of its own from synthesis
   * - core_clk
     - 7.142 ns
     - 6.666 ns
   * - cycles per decided position (testbench), coded rate per instance
     - 2,121, 33.8 Mb/s
     - 2,123, 36.2 Mb/s
   * - constraints for the chip
     - ``ldpcd_func.sdc``, ``ldpcd_shift.sdc`` of the ECO's build
     - those of the grade's build, with the 6.666 ns core period and bounds
   * - timing models
     - ``views/release_1_4``
     - ``views/release_1_4_150``
   * - abstract, pin order
     - ``views/ldpcd.lef``
     - the same file
   * - netlist, SPEF, GDS
     - of the ECO's build
     - of the grade's build

* The Liberty models and the SDC files belong to one grade. A chip that swaps
  the grade swaps both and keeps the LEF.
* The committed models and chain descriptions come from the builds of run
  r24. The builds repeat exactly, and sign-off compares the committed views
  with those of every new build.
* Sign-off measures each grade's power on the testbench workload at its own
  clock. The part draws 68.9 mW over 398 us and the grade 73.4 mW over
  373 us (run r24), about 27 uJ for the same work in both.
* The ring, the scan shift and the port budgets in ns are the same in both
  grades, so either grade closes the ring with its neighbours. The pair
  check of each grade times two abutted instances of that grade.

Clocks and resets
-----------------

* core_clk enters on the south edge under the central corridor and is
  balanced inside the block. Its insertion delay is at most 2.7 ns at the slow
  corner; the chip balances the four instances against each other.
* ring_clk is asynchronous to core_clk.
* core_rst_n and ring_rst_n are asserted asynchronously and released through
  a two-stage synchronizer inside the block. Either can be asserted alone.
* scan_en and scan_mode must be held low in functional use. Test mode has
  its own section below.

Power
-----

* The block's supply pins are its TopMetal1 straps, vertical and 4 um wide,
  one VDD and one VSS strap in every 75.6 um. TopMetal2 belongs to the chip.
* The drop analysis assumes that the chip's TopMetal2 straps run east-west
  over the row of instances, one VDD and one VSS strap every 150 um, VDD at
  y = 40 um and VSS at y = 115 um from the block's south edge, and that the
  supply enters only where they cross the block's TopMetal1 straps of the same
  net. ``scripts/power_sources.tcl`` writes those crossing points for the
  sign-off drop check. A denser chip grid only lowers the drop.
* The block's limit is 3% static drop per rail; the chip's own drop on
  TopMetal2 adds to it, so the chip's share must be budgeted separately.

Hand-off views
--------------

``make views`` builds the views from the final database (``6_final.odb``)
into ``views/`` of the build folder (``build/ldpcd/views`` by default). Each
mode and corner is written by its own OpenROAD session (``flow/views.tcl``),
which loads only that corner's Liberty and reads only that mode's
constraints.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ldpcd.gds
     - layout, a copy of 6_final.gds
   * - ldpcd.lef
     - abstract, cell ``ldpcd``
   * - ldpcd_slow.lib, ldpcd_typ.lib, ldpcd_fast.lib
     - func timing models, libraries ``ldpcd_slow``, ``ldpcd_typ`` and ``ldpcd_fast``
   * - ldpcd_shift_slow.lib, ldpcd_shift_typ.lib, ldpcd_shift_fast.lib
     - test-mode timing models, libraries ``ldpcd_shift_slow`` and so on,
       from the shift constraints (see Test mode)
   * - ldpcd_scan_chains.txt
     - the nine scan chains in shift order (see Test mode)
   * - ldpcd.v
     - final netlist without fill cells
   * - ldpcd_slow.spef, ldpcd_typ.spef, ldpcd_fast.spef
     - extracted parasitics
   * - ldpcd_func.sdc, ldpcd_shift.sdc
     - the block's constraints as read in each mode. In shift the bounds
       between the clocks start at the block's registers, which the file
       lists one by one.
   * - ldpcd_pins.csv
     - signal pins sorted by side (south, east, north, west) and offset

The abstract obstructs every routing layer up to TopMetal1 over the block
but not over the notch, and it gives the notched outline as a polygon on the
OVERLAP layer (``scripts/lef_notch.py``). TopMetal2 is not obstructed. The
supply pins are the TopMetal1 straps. They end short of the west and east
edges, so no supply shape meets a neighbour's.

The pin offsets count from the block's south-west corner to the pin centre,
along x on the south and north edges and along y on the west and east edges.
The platform's extraction rules hold one process corner. The three SPEF
files carry the same values with a capacitance unit of 1.12 pF at the slow
corner, 1 pF at the typical one and 0.88 pF at the fast one, as the block's
own sign-off times them.

Timing models
~~~~~~~~~~~~~

The models are written by write_timing_model from the constraints of their
mode without drivers and loads, with propagated clocks. Each data input has a
setup and a hold value per edge (the resets a setup value only), each output
one clock-to-output table over the load, and each clock a shortest and a
longest clock tree path. The chip must time the instances with propagated
clocks, because with ideal clocks the timer shifts every arc by the model's
clock tree paths, which the arcs already contain.

On-chip variation follows one rule: the chip times each instance like one of
its own cells. It applies the specification's derates to the instances as
to everything else, as cell and net delay derates
(``set_timing_derate -early 0.95`` and ``-late 1.05``, as in
``constraints/ldpcd.sdc``), and it applies no check derate
(``-cell_check``) to them. The models are written for this rule:

* Clock-to-output and clock tree tables are nominal. The chip's derate
  scales them exactly as the block's own derate scales the paths behind
  them.
* Setup and hold values already contain the block's derates. Each is a
  late path less an early one inside the block (data against clock for
  setup, the reverse for hold), and no single factor applied to the
  difference can reproduce that.

We chose this rule after trying the two uniform ones on run r08's database:

* Nominal values everywhere leave every one of the 218 setup and hold values
  more than 5 % off at the slow corner. Cell and net delay derates do not
  touch them, and they are optimistic by up to 0.32 ns (setup) and 0.18 ns
  (hold). Added ``-cell_check`` derates scale a setup value by 1.05 and a
  hold value by 0.95, which still leaves them optimistic by up to 0.19 ns
  and 0.21 ns.
* Derated values everywhere would need an early and a late table for each
  output. A Liberty arc holds one table, and OpenSTA keeps only the first of
  two timing groups between the same pins.

OpenSTA applies the rule as stated: on the abutted pair it scales the
clock-to-output arc between the instances by exactly 0.95 and 1.05 and
leaves the setup and hold values unchanged. ``check-pair`` repeats this
comparison on every run. A chip flow that derates checks for its own cells
must set ``-cell_check`` to 1.0 on the ``ldpcd`` library cell, which
OpenSTA honours over the global derate. With ideal clocks OpenSTA uses the
clock tree paths without derate, which is one more reason to propagate the
clocks.

A model carries one clock-to-output arc per output, from the longest path.
Its early value is therefore 0.95 times the longest path, which is
optimistic for hold at the chip if an output also has a much shorter path.
``check-models`` fails on such an output.

The chip's ring clock must reach the ring_clk pins of neighbouring instances
within 0.3 ns of each other. ``check-pair`` adds this skew to the ring
clock's setup and hold uncertainty on the paths between the two instances.
On run r09c's models the link between the instances then holds by 0.38 ns
at the fast corner, and setup has more than 31 ns to spare (on r08's models
the link held by 0.35 ns with the skew and 0.65 ns without it).

Checks on the views
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - script
     - compares
   * - check-models
     - ``scripts/check_models.tcl``, one session per mode and corner
     - every arc of the six models, as the rule above has the chip use
       them, with the block's own timing in that mode at that corner
   * - check-pair
     - ``scripts/abutted_pair.tcl``, func and shift at slow and fast
     - two abutted instances timed from the models of the mode, the
       abstract and the mode's SDC, against the port budgets and across the
       ring link, and in shift across the scan chain link
       (``tests/abutted_pair/ldpcd_pair.v``, ``ldpcd_pair_shift.v``)
   * - check-row
     - ``scripts/row_of_four.py``
     - four instances placed from the abstract alone at its SIZE pitch

``check-models`` times the block from ``6_final.odb`` with the flow's own
routed extraction of the corner (``5_3_eco_slow.spef``, ``5_3_eco.spef``,
``5_3_eco_fast.spef``), the constraints of the model's mode without drivers
and loads and propagated clocks. It uses no intermediate file of ``flow/views.tcl``. Each
port is set to zero delay from its clock and the clock uncertainty to zero,
and every figure is read from the worst slack of the block's own paths:

.. list-table::
   :header-rows: 1

   * - model value
     - block figure
   * - setup
     - period less the worst setup slack from the port
   * - hold
     - the worst hold slack from the port, negated
   * - clock-to-output, late and early
     - period less the worst setup slack to the port, and the worst hold
       slack to the port, at 10 and 50 fF
   * - clock tree paths
     - shortest and longest clock latency (report_clock_latency)

The reset bounds are not referred to a clock, so the check removes them and
times the resets by their recovery checks, as the model writes them. The
nominal values are multiplied by the derates before the comparison. An arc
fails if it differs by more than 5 % and more than 1 ps. A port with timed
paths against a clock but no arc of that kind for that clock, or a path from
an input to an output, fails too. A port with neither arc nor timed path
passes only if the timer holds it constant by case analysis, which the
report states. That is scan_mode in both modes and scan_en in func. The table
is written to ``reports/check_models_<mode>_<corner>.rpt``.

``check-pair`` runs each command of the mode's SDC on the pair's ports.
A budget that the block counts from a register inside it
(``-reference_pin``) counts from the mean of the model's clock tree paths,
derated late for a ``-max`` delay and early for a ``-min`` delay, as the
block's own timing does. On run r08's database the pair's port slacks came
within 0.05 ns of the block's own (func constraints with drivers and loads),
except the hold of llr_ready, where the single arc per output left the pair
2.2 ns optimistic at the slow corner. llr_ready has been driven from a flop
since then, and on run r09c's models every arc is within 0.5 % of the block
(``check-models``). The clock ports get no driving cell, because the
pair's clocks stand for the chip's tree at the instance pins. The check
fails on a negative slack in any group (the ring link, the ring ports, the
LLR and decoded-output ports and scan for setup and hold, the resets for
setup), on a group without a path, on an SDC command it does not handle and
if the timer does not derate the link as the rule above states. It writes
``reports/abutted_pair_<mode>_<corner>.rpt``. In shift it times scan_en
against each clock, the chain ports of each clock and the chain link of
every chain (see Test mode). The bounds between the clocks, which the shift
SDC sets on the block's own registers, have no path in the pair, because a
model has no register-to-register path. The check leaves them out, lists
them in the report and fails if any path of the pair is captured on the
other clock.

``check-row`` reads only ``ldpcd.lef``. It fails if the abstract lacks the
macro, SIZE, the OBS section, the OVERLAP outline with its notch, any
ring_in or ring_out pin, or the TopMetal1 shapes of VDD and VSS, and on any
statement it cannot parse. On the row it checks, and prints a line for each:

* every ring_out pin meets its neighbour's ring_in pin of the same bit, on
  the same layer and at the same y, touching or overlapping across the
  shared edge,
* no pin or obstruction leaves its own outline, enters a neighbour's or
  enters any notch,
* every supply shape that reaches a shared edge meets a shape of the same
  net, layer, y and width on the other side, and none of the other net.

Scripts in ``tests/faults/`` damage a copy of one view in a build folder given
as their argument. Each makes one of the checks fail:

.. list-table::
   :header-rows: 1

   * - script
     - damage
     - fails
   * - lef_ring_pin_moved.py
     - ring_out_data[5] moved up by 0.42 um
     - check-row, that bit at each edge
   * - lef_strap_to_edge.py
     - the easternmost VDD strap widened to the east edge
     - check-row, supply at each edge
   * - lib_arc_scaled.py
     - dec_valid clock-to-output scaled by 1.1 in the slow model, or with
       ``--mode shift`` scan_en setup against ring_clk in the slow shift
       model
     - check-models
   * - lib_arc_removed.py
     - every arc of scan_en removed from the slow shift model
     - check-models, timed paths but no arc
   * - lib_load_range.py
     - scan_out[0] load tables of the slow shift model cut to their first
       four loads (up to 0.0648 pF)
     - check-pair, chain link load on scan_out[0]
   * - lib_ring_hold.py
     - ring_in_valid hold raised by 1 ns in the fast model, or with
       ``--mode shift`` scan_in[0] hold in the fast shift model
     - check-pair, ring link and ring input hold, or chain link and scan
       input hold
   * - sdc_ring_budget.py
     - ring output budget raised from 16 to 37 ns
     - check-pair, ring output setup

Test mode
---------

The block has full scan. Every flop except the eight SRAMs' arrays is a scan
flop (sg13g2_sdfrbpq), stitched into nine chains that each stay on one
clock. The chip's test program reaches the four instances through their scan
ports, which the chip wires to its own test pins or chains from one instance
to the next.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - scan_in, scan_out
     - clock
     - flops, 140 MHz part
     - flops, 150 MHz grade
   * - 0 to 7
     - scan_in[0..7], scan_out[0..7]
     - core_clk, rising edge
     - 433 to 468 (434, 434, 434, 468, 435, 437, 433, 434)
     - 438 to 440 (439, 439, 438, 440, 438, 438, 439, 438)
   * - 8
     - scan_in[8], scan_out[8]
     - ring_clk, rising edge
     - 897
     - 897

A load takes 897 shift cycles in either part, set by the ring chain, and
the core chains are padded at their scan_in end. In the 140 MHz part the
saturation ECO puts its 53 flops each ahead of the nearest flop of its own
clock, which lengthens chain 3. Each part's own ``ldpcd_scan_chains.txt``
(``views/release_1_4``, ``views/release_1_4_150``) gives its chains, and
both parts share one abstract. The chain description
``ldpcd_scan_chains.txt`` lists every chain with its ports, clock, edge,
length and flops in shift order. Each chain begins with a line
``chain <index> <scan input> <scan output> <clock> <edge> <length>`` (for
example ``chain 8 scan_in[8] scan_out[8] ring_clk rise 897``), followed by
one line ``<position> <instance>`` per flop. Position 0 is loaded from the
scan input and the last position drives the scan output. Instances are
named as in ``ldpcd.v``, an escaped identifier without its backslash.
Comment lines start with ``#``.

``scripts/scan_chains.tcl`` writes the file from ``6_final.odb``. It traces
each chain through the routed netlist, from the scan input through buffers
to one SCD pin and from each flop's Q to the next, takes each flop's clock and
edge from the timer, and fails if a chain mixes clocks, misses a scan flop or
differs from the stitch report of the flow. ``scripts/scan_shift`` then
simulates the final netlist with the chains as the file gives them. It shifts
both clocks together and each clock alone, and after every edge it compares
each listed flop's Q and each scan output with a model of the chains that
moves only on the listed clock and edge. A wrong order, clock, edge, port or
length therefore fails.

Test sequence
~~~~~~~~~~~~~

1. Stop both clocks. Set scan_mode high and keep it high for the whole test.
   The reset synchronizers then pass core_rst_n and ring_rst_n straight to
   every flop with an asynchronous reset, so the tester controls reset.
2. Pulse core_rst_n and ring_rst_n low and release them, with the clocks
   stopped. Keep both high while the chains shift and capture, and change
   them only with the clocks stopped.
3. Set scan_en high and shift: core_clk and ring_clk pulse together at up to
   25 MHz (40 ns). Every clock gate is open, because scan_en is its test
   enable, so every flop shifts at each rising edge.
4. Set scan_en low and capture with one clock at a time: one pulse on
   core_clk in a 40 ns tester cycle, then one pulse on ring_clk in the next
   cycle, and never both clocks in one cycle. A pattern may also pulse only
   one of them. Each clock gate now follows its functional enable, as loaded
   by the shift, so a gated register captures only if its enable is high.
5. Set scan_en high again and unload while the next pattern is loaded.

Pattern generation must model the capture in this order. A core_clk
register fed from a ring_clk register captures the value that the shift
loaded, and a ring_clk register fed from a core_clk register captures the
value after the core_clk pulse. No path between the clocks is then launched
and captured by one pulse, which is why the shift constraints give these
paths no hold check (specification, Timing exceptions). The two clocks
reach their registers with different insertion delays, so one pulse on both
could let a register take a value launched by that same pulse, which no
check covers.

scan_en must change no earlier than the rising clock edge at the block's
registers and settle within 16 ns after it, against core_clk for the
core_clk registers and against ring_clk for the ring_clk ones. The shift
constraints time exactly this (0 to 16 ns from each clock's mean arrival,
see the specification's Clocks, resets and modes), at the slow corner for
setup and at slow and fast for hold.

Models in test mode
~~~~~~~~~~~~~~~~~~~

In test mode the chip times the instances with the shift models
(``ldpcd_shift_slow.lib``, ``ldpcd_shift_typ.lib``, ``ldpcd_shift_fast.lib``)
and the block's ``ldpcd_shift.sdc``; in functional use it takes the func
models (``ldpcd_slow.lib`` and the others) and ``ldpcd_func.sdc``. The shift
models hold the block with scan_mode high and both clocks at 40 ns. They
have setup and hold arcs for scan_en against core_clk and against ring_clk,
for scan_in[0..7] against core_clk and scan_in[8] against ring_clk, the
clock-to-output arcs of scan_out, and the functional ports at the shift
clocks. scan_mode has no arc in either model, because it is constant in both
modes; it switches only between tests, with the clocks stopped. In the func
models the scan ports carry the LLR budget of 2.5 ns, which is no test
timing.

Chaining instances
~~~~~~~~~~~~~~~~~~

The scan ports sit on the south edge on Metal2, scan_in[i] at
x = 729.6 + 4.8i um and scan_out[i] at x = 772.8 + 4.8i um. The chip can
join each chain of one instance to the same chain of its east neighbour, but
not with a plain wire. A straight wire between the pins would cross the west
instance's notch, where the chip's SRAM stands. At 1,636.8 um it would also
load the block's weak scan_out driver with 0.321 pF at the slow corner, past
the model's output table (0.300 pF), and reach the east scan_in with a slew
of 2.25 ns against the kit's limit of 2.507 ns. For every chain the chip
must provide:

* one sg13g2_buf_4 in the chip's area south of the row, 10 um below the
  row's south edge and below the west edge of the west instance's notch
  (x = 1,260 um from that instance's south-west corner),
* a wire from scan_out[i] to the buffer input of at most 497.2 um, and one
  from the buffer output to the east instance's scan_in[i] of at most
  1,198.0 um, both outside the two instances and the notch,
* no more than 0.3 ns of skew between the core_clk pins of the two
  instances. This is our assumption, which the chip team must confirm.

We place the buffer at the notch because the block's scan_out drives best
into a short wire and the buffer can take the longer one, which leaves about
equal slews on both sides. The two lengths are those of chain 0 (scan_out
side) and chain 8 (scan_in side) on this route. Another cell or position
must be timed again in ``scripts/abutted_pair.tcl``.

``check-pair`` times exactly this link in shift. It takes the pin positions,
the pitch and the notch (the OVERLAP outline) from the abstract and stops if
the route enters either instance or the notch. It inserts the buffer from
the kit's Liberty at the corner timed, gives both wires the platform's
signal wire RC (2.07 ohm and 0.173 fF per um, capacitance scaled by 1.12 at
slow and 0.88 at fast as in the block's SPEF) and adds the core clock skew
to the uncertainty on the link only, as for the ring clock. Besides a
negative setup or hold slack, it fails on

* a slew above the kit's max_transition, or a limit of the model
  or the buffer cell where they give one, at scan_out, at the buffer input
  and output, or at the east scan_in,
* a load on scan_out past the largest load of the model's output tables
  for that pin, or past a max_capacitance of the model,
* a load on the buffer output past its max_capacitance (1.2 pF).

The figures below come from ``check-pair`` in run r14 on release 1.1's views. The
buffered link is faster than the plain wire, so its hold slack at the fast
corner is smaller than the plain wire's 0.536 ns (core chains), but it
keeps 0.4 ns with the skew.

.. list-table:: Chain link with the buffer
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - worst slew
     - 0.651 ns, buffer input of chain 0
     - 0.394 ns, east scan_in[8]
   * - load on scan_out, largest
     - 0.101 pF
     - 0.081 pF
   * - load on the buffer output, largest
     - 0.236 pF
     - 0.186 pF
   * - delay from scan_out to the east scan_in, derated
     - 0.66 to 0.85 ns
     - 0.32 to 0.40 ns
   * - setup slack, core and ring chains
     - 35.375 and 35.609 ns
     - 37.883 and 37.534 ns
   * - hold slack with the skew, core and ring chains
     - 1.492 and 1.831 ns
     - 0.406 and 0.463 ns
   * - hold slack without skew, core and ring chains
     - 1.792 and 2.131 ns
     - 0.706 and 0.763 ns

What scan does not reach
~~~~~~~~~~~~~~~~~~~~~~~~

* The eight SRAMs lie outside the chains, and the wrappers tie their BIST
  ports off, so the block gives no memory test. Their input registers
  (enables, addresses, write data) and output registers (read data) are in
  the chains, so scan tests the logic up to the SRAM pins and from the read
  data registers on. The SRAMs are clocked during shift and written with
  whatever the chains hold, so their contents do not survive a test, and a
  read and a write of one address, which the block never makes in
  functional use, can meet. Pattern generation must treat the SRAM outputs
  as unknown.
* The latches inside the clock gates are no scan cells. A gate is tested
  through the registers it clocks.
* With scan_mode high the reset synchronizers' own output is not used, so
  the synchronized reset path is tested only in functional use. The
  synchronizer flops are in the chains.
* The clock trees are tested only by shifting.
