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
  clock arrival at the ring port registers, so abutted instances close the
  ring with the chip's ring clock balanced to within the remaining 8 ns less
  uncertainty.

Notch
-----

The south-east notch (a quarter of the die width by a third of its height)
belongs to the chip, which places the demodulator's symbol-buffer SRAM there.
Nothing of the block is drawn in it on any layer. The LLR input pins sit on
the south edge in the strip just west of the notch.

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
supply pins are the TopMetal1 straps.

The models are written by write_timing_model from the func constraints
without drivers and loads. The tool leaves out the block's derates, so the
setup and hold values are replaced by the block's derated margins. The
clock-to-output tables are nominal, and the chip must derate them by the
block's 5%, as ``constraints/ldpcd.sdc`` does for its own cells. The chip
must time the instances with propagated clocks, because with ideal clocks
the timer shifts every arc by the model's clock tree paths, which the arcs
already contain. A model has one clock-to-output arc per output, from the
longest path. An output whose shortest path is much shorter is therefore
optimistic for hold at the chip (llr_ready in particular).

The pin offsets count from the block's south-west corner to the pin centre,
along x on the south and north edges and along y on the west and east edges.
The platform's extraction rules hold one process corner. The three SPEF
files carry the same values with a capacitance unit of 1.12 pF at the slow
corner, 1 pF at the typical one and 0.88 pF at the fast one, as the block's
own sign-off times them.

Two checks run on the views:

* ``make check-models`` (``scripts/check_models.tcl``, one session per
  corner) compares every setup, hold, clock tree and clock-to-output arc with
  the block's own paths at that corner, with the block's SPEF, and fails if
  an arc differs by more than 5%. Outputs are compared at 10 and 50 fF, late
  and early. The table is written to ``reports/check_models_<corner>.rpt``.
* ``make check-pair`` (``scripts/abutted_pair.tcl``) links two abutted
  instances (``tests/abutted_pair/ldpcd_pair.v``) against the abstract and
  the slow and then the fast model. The west ring output drives the east
  ring input, and the other ports go to the top with the budgets of
  ``signoff/ldpcd.limits.toml``. It reports setup and hold slack on the ring between the instances
  and on each port group, and fails on a negative slack or a group without a
  path. The budgets are moved by the mean of the model's clock tree paths,
  because they count from the clock at the port registers.
