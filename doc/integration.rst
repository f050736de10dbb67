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

The GDS, a LEF abstract, Liberty at the slow, typical and fast corners, the
final netlist, SPEF, the SDC by mode and the pin order are built by the
Makefile. The views are not built yet at this stage of the work.
