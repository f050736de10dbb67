r02: resized outline
====================

r01 filled 45.9 % of the notched core on the first outline of
1,700 x 1,740 um. We shrank the die to the smallest outline that keeps all four
macro rows above the notch without narrowing a channel: 1,680 x 1,700 um,
with a corridor of 132.4 um. The derivation is in the floorplan notes.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - die
     - 1,700 x 1,740 um
     - 1,680 x 1,700 um
   * - notched core
     - 2,636,559 um2
     - 2,548,351 um2
   * - utilization
     - 45.9 %
     - 47.5 %
   * - worst setup slack, placement, ideal clocks
     - -0.49 ns
     - +0.22 ns

The slack moved with the loader's position on the llr_first to llr_ready
path, not with the outline. 47.5 % stays below the specification's 53 %,
because the notch is a third of the die height and the stack above it sets
the height; r03 tried the plan's wider and lower outline.
