r04: first full pass to GDS and sign-off
========================================

Made with commit 03f9e04 ("Route repair keeps slew and load margins and
repeats after extraction"). The frozen RTL (registered LLR port) went through the whole flow on the
1,680 x 1,700 um outline with 8 threads, from synthesis to GDS, and then
through ``signoff run signoff/ldpcd.toml`` with every check.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - fast hold (ns)
     - other
   * - synthesis
     - -
     - -
     - 20,035 cells with the 8 macros, 4,178 flip-flops
   * - detailed placement
     - +1.07 (ideal clocks)
     - -
     - 47.5 % of the notched core
   * - clock tree
     - +0.442
     - +0.051
     - insertion 2.551 ns, skew 0.391 ns, SRAM spread 0.097 ns
   * - global route, repaired
     - +0.130
     - +0.052
     - no overflow (Metal2 33.5 %, Metal3 29.6 %)
   * - detailed route, two repair rounds
     - +0.249
     - +0.050
     - 0 router and antenna violations, 12 slew violations in the flow's view
   * - final (fill, GDS)
     - -
     - -
     - 0 checker markers; insertion 2.430 ns, skew 0.499 ns, SRAM spread 0.118 ns

The placement slack rose from +0.22 ns (r02) to +1.07 ns, because the
llr_first to llr_ready path is gone. The scan shift simulation of the final
netlist flushed all nine chains without a mismatch.

Sign-off
--------

Every check ran. The flow's own extraction is nominal, while sign-off times the
slow corner with 12 % more wire capacitance, and two checks failed on that
difference::

    FAIL  electrical   11 of 19 items passed
          fail slew/func/slow_1p08V_125C: 40 pins over; worst u_bank_address.a_shift[38]$_DFFE_PP_/D 3.515 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place9216/X 334.5 fF (at most 300)
          fail slew/func/typ_1p20V_25C: 2 pins over; worst u_bank_k0_j0.u_macro/B_ADDR[6] 0.5029 ns (at most 0.476)
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.17881 ns (at least 0), u_bank_address.f_index[0]$_DFF_P_/Q
          to u_bank_address.write_rotation[9]$_DFF_P_/D; 1 of 8960 endpoints miss, by 0.1788 ns in all

The DRC deck found 20 TopMetal1 strap and pin ends off the 5 nm grid::

    FAIL  drc          3 of 5 items passed, 1798 s
          fail rule/topmetal1_drw_Offgrid: 20 of '3.1 topmetal1_drw_Offgrid: ...' at (1269.08, 578.31) ...
          fail rule/topmetal1_pin_Offgrid: 20 of '3.1 topmetal1_pin_Offgrid: ...' at (1269.08, 578.31) ...

The straps stop at the keep-out above the notch, whose height is a third of
the die height and so lies off the grid. The verdict was::

    SIGNOFF FAIL ldpcd (not signed off): 26 passed; failed: drc, slack, electrical

Everything else passed, among them bench, coverage,
mutants, gate simulation, equivalence with the synthesized netlist and with
the RTL, crossings, structure, clocks, placement, routing, antennas, power,
the static drop with the TopMetal2 crossing points as sources, and LVS.

* The slew misses sit on about twenty routed nets whose drivers are too weak
  for their wires (the bank address generator's ``a_shift`` and
  ``write_rotation`` registers, the check halves' ``half_sum``), and on
  address pin 6 of banks (0,0) and (2,0). repair_design in the flow times the
  nets it creates without wires and did not size these drivers.
* The B_ADDR[6] pins of banks (0,0) and (2,0) share one input register:
  flat synthesis merged 43 equal SRAM input registers across wrapper pairs
  (for example ``u_bank_k1_j0.read_enable_q`` drives banks (1,0) and (1,1)).
  The clock report counts registers by wrapper name, so its per-macro spread
  (finding R9) passes although a register can serve two macros in different
  rows. Keeping the wrapper registers apart needs a synthesis change.

The fix that followed is an ECO stage on the routed database (``flow/eco.tcl``)
that sizes up the drivers over the limit on the extracted wires and repairs
setup with the sign-off corner's margin, then reroutes only the touched nets.
