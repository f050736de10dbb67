r01: first synthesis and placement
==================================

The first synthesis of the full RTL (ORFS, ABC_AREA = 1, flat) gave 19,928
cells, of which 8 are the SRAMs and 1,324 are ABC buffers, so about 18,600
logic cells and 4,154 flip-flops. The plan estimated 30,000 cells. The
difference is mostly in the check lanes: the phi tables map to about 60 cells
each, and the exclusive sums need only three adders per half. Nothing was
added or removed to move the count.

On the first outline (1,700 x 1,740 um) the placed design used 45.9 % of the
notched core, and the worst setup slack at the slow corner with ideal clocks
was -0.49 ns::

    worst slack max -0.49
    tns max -0.49
    worst slack min -0.67

The failing path ran from llr_first through the loader's acceptance logic to
llr_ready. With 2.5 ns of input budget and 2.5 ns of output budget, only about
1.9 ns remained for four logic levels and the wires from the south pins to the
loader and back, and its slack moved between -0.49 and +0.22 ns with the
loader's placement. The hold figure is the SRAM input pins (about 0.9 ns of
hold at the slow corner), which the repair after the clock tree fixes.

Fixes that followed:

* the outline was resized to the smallest that keeps the rows above the notch
  (r02);
* the LLR port got a register in front of the loader, so llr_ready no longer
  depends on an input of the same cycle (RTL change after r02).
