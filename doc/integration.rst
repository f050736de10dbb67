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

Clocks and resets
-----------------

* core_clk enters on the south edge under the central corridor and is
  balanced inside the block. Its insertion delay is at most 2.7 ns at the slow
  corner; the chip balances the four instances against each other.
* ring_clk is asynchronous to core_clk.
* core_rst_n and ring_rst_n are asserted asynchronously and released through
  a two-stage synchronizer inside the block. Either can be asserted alone.
* scan_en and scan_mode must be held low in functional use.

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
corner is written by its own OpenROAD session (``flow/views.tcl``), which
loads only that corner's Liberty.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ldpcd.gds
     - layout, a copy of 6_final.gds
   * - ldpcd.lef
     - abstract, cell ``ldpcd``
   * - ldpcd_slow.lib, ldpcd_typ.lib, ldpcd_fast.lib
     - timing models, libraries ``ldpcd_slow``, ``ldpcd_typ`` and ``ldpcd_fast``
   * - ldpcd.v
     - final netlist without fill cells
   * - ldpcd_slow.spef, ldpcd_typ.spef, ldpcd_fast.spef
     - extracted parasitics
   * - ldpcd_func.sdc, ldpcd_shift.sdc
     - the block's constraints as read in each mode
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

The models are written by write_timing_model from the func constraints
without drivers and loads, with propagated clocks. Each data input has a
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
     - ``scripts/check_models.tcl``, one session per corner
     - every arc of the corner's model, as the rule above has the chip use
       it, with the block's own timing at that corner
   * - check-pair
     - ``scripts/abutted_pair.tcl``, slow and fast
     - two abutted instances (``tests/abutted_pair/ldpcd_pair.v``) timed
       from the model, the abstract and ``ldpcd_func.sdc``, against the port
       budgets and across the ring link
   * - check-row
     - ``scripts/row_of_four.py``
     - four instances placed from the abstract alone at its SIZE pitch

``check-models`` times the block from ``6_final.odb`` with the flow's own
routed extraction of the corner (``5_3_eco_slow.spef``, ``5_3_eco.spef``,
``5_3_eco_fast.spef``), the func constraints without drivers and loads and
propagated clocks. It uses no intermediate file of ``flow/views.tcl``. Each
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
paths but no arc, or a path from an input to an output, fails too. The table
is written to ``reports/check_models_<corner>.rpt``.

``check-pair`` runs each command of ``ldpcd_func.sdc`` on the pair's ports.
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
``reports/abutted_pair_<corner>.rpt``.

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
     - dec_valid clock-to-output scaled by 1.1 in the slow model
     - check-models
   * - lib_ring_hold.py
     - ring_in_valid hold raised by 1 ns in the fast model
     - check-pair, ring link and ring input hold
   * - sdc_ring_budget.py
     - ring output budget raised from 16 to 37 ns
     - check-pair, ring output setup
