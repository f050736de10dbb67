r03: wider, lower outline
=========================

With all four macro rows above the notch, the smallest outline was
1,680 x 1,700 um and reached 47.5 % of the notched core (r02), because the
notch is a third of the die height and the stack above it sets that height.
The plan's answer for a cell area that cannot fill the minimum outline is to
move the rows: a wider, lower die with the lowest row west of the notch. We
placed row 4 on the south margin, west of the notch, and kept every channel.

Two runs on the new outline (2,240 x 1,160 um):

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (1,680 x 1,700)
     - r03 run 1 (ring pins in channel 1)
     - r03 run 2 (ring pins in channel 0)
   * - utilization
     - 47.5 %
     - 52.4 %
     - 52.4 %
   * - worst setup slack, placement
     - +0.22 ns
     - +0.08 ns
     - +0.20 ns
   * - global-route overflow
     - 0
     - 20 (gave up after 64 iterations)
     - 0
   * - worst setup slack, global route, before repair
     - -0.10 ns
     - -2.22 ns
     - -1.53 ns

In run 1 the ring node, ring registers and configuration crossing settled in
the east end of channel 1, and all the overflow sat in the 83 um gap between
LLR buffer 1 and the notch, on the shift-table and staging nets. Channel 0
opens onto the east region over its full height, so the ring pins moved there
in run 2; the ring logic followed them and the overflow went away::

    Metal2          134608         46035           34.20%             0 /  0 /  0
    Metal3          249304         86497           34.70%             0 /  0 /  0
    Total          1124060        219096           19.49%             0 /  0 /  0

The -1.53 ns path at global route runs inside the bank address generator
(``a_index[3]`` to ``b_rotation[6]``) from channel 1 to channel 0 and back,
around the LLR buffers; the placer estimated it as a straight line.

A third run took the wider outline, with the registered LLR port, through the
clock tree with the same tree settings as the adopted outline. The clock
report stopped it::

    core_clk  sinks  3314  insertion 3.331 ns  earliest 2.929 ns  skew 0.402 ns  (slow, late)
    clock report: FAIL core_clk insertion 3.331 ns over 2.700 ns

On the 1,680 x 1,700 um outline the same settings gave 2.496 ns. The wider
die puts the loader and the ring logic up to 1.4 mm east of the corridor where
the trunk runs, and the tree reaches them through long branches.

We kept the 1,680 x 1,700 um outline for the full pass, because it meets the
clock and timing targets, and listed the utilization as open. Taking the
wider outline needs a clock tree with a second trunk into the east region
and the bank address paths kept on one side of the LLR buffers. The wider
outline's floorplan script is not part of the repository.
