Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan and the
requirements added the cases P1 to P5. The LLR port change (llr_ready from a
flop with a skid register) and the 1,680 x 1,540 um floorplan were reviewed
later, from the requirements, the specification, the interface notes and the
floorplan notes alone, which added C1 to C5. Each row gives the failing case,
its severity, the fix that went into the documents, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At frame start rows 0 and 1 read words of variables -1 and -2 that
       hold the last frame's messages or X; at frame end the load rule waits
       for position L, which never comes.
     - blocking
     - Presence flag per bank access from L; absent edges enter as phi 0,
       sign 0; positions at or beyond L read no LLR, write nothing and are
       never waited for; L >= 4.
     - bench runs ``edges`` (L = 4, back to back, first frame after reset)
       and ``workload``; the model decodes from random bank contents
   * - R2
     - In the variable phase, variable 8 on k = 1 at step 5 maps to row 9,
       whose slot holds row 5's Q of decided variable 4; writing it destroys
       that Q.
     - blocking
     - Q is written only into rows inside the window; the pairs (t+2, 2),
       (t+3, 1), (t+3, 2) of each column are disabled.
     - assertion in the bank address generator; bench run ``long``
       (L = 10) bit-exact
   * - R3
     - With dec_ready low, position t's decisions overwrite position t-1 in
       the single decision buffer.
     - major
     - The last variable phase waits for an empty decision buffer and
       decides position t first.
     - bench run ``dec_stall`` (dec_ready low for more than 2,200 cycles)
   * - R4
     - A ring write in the cycle of the acknowledge changes bits while the
       core captures them; the shadow mixes old and new bits.
     - major
     - Staging copy loaded on the request and held; the core captures only
       the staging copy; a later write applies to the next frame.
     - bench run ``race``; unit test of the crossing with a write stream
   * - R5
     - After an odd number of copies req = ack = 1; a ring reset clears ack
       and the next copy captures reset values or waits forever.
     - major
     - Reset state of each domain synchronized into the other; both ends
       of each handshake held clear while either side is in reset; the core
       keeps its shadow; a configuration-valid bit gates the copy.
     - bench runs ``core_reset`` and ``ring_reset`` (odd and even copies,
       access right after each reset)
   * - R6
     - Multi-flit packets without framing: a node leaving reset between
       header and data parses the data as a header.
     - major
     - ring_in_first and ring_out_first mark headers; a node discards flits
       until a header and drops cut packets.
     - bench run ``ring_reset`` (mid-packet); four-instance ring test
   * - R7
     - Drop analysis fed over whole TopMetal1 straps hides the block's own
       drop.
     - major
     - Supply sources only at the planned TopMetal2 crossings; the
       integration notes give the pitch.
     - sign-off drop check with those sources (``scripts/power_sources.tcl``
       writes them); passed in run r04
   * - R8
     - At 1,650 x 1,680 um the macro stack overruns the core, and a smaller
       cell count cannot reach 53% by shrinking.
     - minor
     - First outline 1,700 x 1,740 um; resize by moving rows, never by
       shrinking channels.
     - floorplan check script (utilization of the notched core); 47.5 %
       at the smallest outline above the notch, open (runs r02, r03)
   * - R9
     - With 0.6 ns of skew between an SRAM clock pin and its DOUT registers
       the read path keeps about 0.24 ns, and input hold rises to 1.9 ns.
     - minor
     - Each macro's clock pin and its own DOUT and write registers on one
       leaf branch, within 0.15 ns.
     - ``scripts/clock_report.tcl`` after the tree and on the final database
       (worst spread 0.118 ns in r04). The wrapper pin registers carry a keep
       attribute, because flat synthesis otherwise shares them between
       wrappers, and the script traces every SRAM input back to its register
       and fails on one outside the wrapper
   * - P1
     - Frames of different configurations overlap in the loader; "frame
       start" could mean the first LLR beat or the window's first step.
     - major
     - The copy is taken when the window starts a frame; the status counts
       frame starts so that software knows when to write.
     - bench runs ``edges`` and ``race``
   * - P2
     - A frame cut short at the input leaves the window waiting for a
       position that never comes.
     - major
     - Beats are discarded until llr_first after reset; an early
       llr_first completes the old frame with zero LLRs, counts it, then
       starts the new frame.
     - bench run ``cut``
   * - P3
     - A ring reset clears the valid bit and stops the core; a core leaving
       reset while the ring is in reset decodes with reset values.
     - major
     - The ring always acknowledges with the valid bit; the core keeps a
       valid shadow, and waits and retries without one.
     - bench runs ``ring_reset`` and ``no_config``
   * - P4
     - A ring reset during the core's capture clears the staging bits being
       sampled.
     - major
     - Staging and status snapshot registers have no reset and change only
       on a qualified load.
     - crossing unit test (reset at each handshake point)
   * - P5
     - Column 0 of positions L-2 and L-1 carries termination bits, but the
       plan delivered them as data.
     - minor
     - The block sends positions 0 .. L-3 only; a frame holds 256(L-2)
       user bits.
     - every bench run compares against the model's beats
   * - C1
     - From idle with llr_valid high, beats are taken in cycles 0 and 1 (port
       and skid register) although the notes said "at most one beat every
       second cycle" and "llr_ready low while the next position has no free
       slot"; after an early llr_first the specification held llr_ready low
       while the interface notes took one more beat.
     - major
     - The interface notes state the ready rule exactly (high in cycle n+1
       when the skid register is empty at the end of cycle n and the core is
       out of reset), separate the two-beat burst from the loader's
       sustained rate, and drop "full rate"; the specification's loader
       section takes at most one beat into the skid register during a cut.
     - bench runs ``starve`` (gap phase, mid-cycle input toggling),
       ``dec_stall`` (llr_ready falls at all 128 beat indices of a position),
       ``core_reset`` (resets with the skid register full, beat in the first
       cycle after reset) and ``cut``; five broken loader copies each fail
       at least one of them
   * - C2
     - The floorplan check still required channels of 240 and 260 um and the
       notes gave two utilization tolerances, so the new floorplan either
       failed CI or the script no longer enforced what the notes said.
     - major
     - The check requires 195 and 200 um and judges 53 % within one point on
       the placed database; the notes list the same limits.
     - ``make check-floorplan`` on r09b's placed database passes; a flipped
       SRAM fails it (planted fault ``sram_flipped`` in the sign-off
       configuration)
   * - C3
     - L = 16 and llr_first arrives as beat 70 of position 5: a zero flag
       per slot can only zero the whole position, while the interface
       notes suggested the received beats were kept.
     - minor
     - Both documents state that the whole position in progress reads as
       zero and its received beats are discarded, as the model does.
     - bench run ``cut`` (cut at beat 37 of position 3), bit-exact against
       the model
   * - C4
     - The channel split was called proportional though it was not, the
       derivation assumed the core top at H - 10 (it is at H - 12.88), and a
       channel 1 of 203.3 um would snap row 4 into the keep-out.
     - minor
     - The derivation uses the core top on the row grid and the snapping,
       and takes the largest channel sum (395 um) that clears the keep-out;
       the placement density follows from the channel fill.
     - floorplan check (row 4 2.1 um above the keep-out); global route after
       the clock tree and its repair in r09b with no overflow
   * - C5
     - The notch shrank with the outline from 420 x 566.7 um to
       420 x 513.3 um, and nothing says that the chip's symbol-buffer SRAM
       still fits.
     - minor
     - The integration notes give the notch's size and leave the SRAM's fit
       to the chip team, because its size is not known to the block.
     - not covered: the SRAM's size is not given in our documents

Release 1.2: LLR saturation count
---------------------------------

The change plan for SATURATED was reviewed before any RTL was written, by a
reviewer who read only the requirements, the specification, the interface
notes and the plan. The findings are S1 to S11. Where a finding was not
taken up, the row says why.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset the demodulator sends ten saturated beats without
       llr_first. The plan counts 40, a reader who counts only decoded LLRs
       expects 0, and the plan leaves the zeros of a cut frame undefined.
     - major
     - Every transfer counts, dropped beats included, and the zeros of a
       cut frame never do. The count reads the flop that drives llr_ready.
       Only the codes 011111, 100001 and 100000 count.
     - bench run ``ring_regs`` (all 64 codes in each lane against a count
       kept at the pins), ``complement`` (40 dropped beats) and ``cut``;
       mutants on the patched RTL
   * - S2
     - The plan's first stage put a compare and a popcount behind the
       llr_data pins, with new port registers that the ECO places freely.
     - major
     - Taken up. The count reads the port and skid registers one cycle
       after a transfer, so every LLR input stays one flop deep. A transfer
       is in the count two core cycles after it is taken.
     - check-models on release 1.2's views, and sign-off port budgets on
       the ECO's database
   * - S3
     - The 16-bit count wraps in 234 us at the port's highest sustained
       rate, and a gate on the counter's clock would save power.
     - minor
     - The interface notes give the wrap time. The counter gets no clock
       gate, because a new gated branch would change the start's clock tree
       for 16 flops.
     - bench run ``ring_regs`` (past 65,535); sign-off setup and hold on the
       ECO's database
   * - S4
     - The plan said the snapshot exceptions match by name. They match by
       clock, and the crossing table names the snapshot registers.
     - major
     - The reasoning is corrected. The new snapshot bits fall under
       exceptions 3 and 5 as clock-to-clock paths, and the crossing table
       and endpoint counts of the specification follow the ECO's database.
     - sign-off crossings on the ECO's database; exception endpoints
       recounted there (run record r15)
   * - S5
     - After a core reset SATURATED holds the old snapshot while STATUS bit
       0 already shows the core running, so software can difference a stale
       value.
     - major
     - The interface notes give the ring edge by which the new snapshot
       arrives. A STATUS bit for the first snapshot after a reset was not
       added, because the register map of the change is fixed and FRAMES
       and POSITIONS behave alike.
     - bench runs ``ring_regs`` (24 core resets, reads from the first ring
       cycle) and ``core_reset``
   * - S6
     - After a ring reset the first header is not taken and the next reads
       return 0 until a snapshot arrives.
     - minor
     - The interface notes state both, and the edge by which the count is
       back.
     - bench runs ``ring_regs`` (12 ring resets in traffic) and
       ``ring_reset``
   * - S7
     - What one snapshot holds, and a read that meets a capture, were not
       stated.
     - minor
     - The interface notes add SATURATED to Where requests meet.
     - bench: every read in traffic must equal a count of the last 16 ring
       cycles, and a read after the port is idle the exact count;
       ``workload`` reads SATURATED throughout
   * - S8
     - Nearest-flop stitching could mix clocks in a chain, and shift hold
       on the new links was not planned.
     - major
     - New flops join a chain of their own clock ahead of the nearest flop
       of that clock, never ahead of a synchronizer stage. Shift is signed
       off at both corners.
     - scan_shift through every chain of the ECO's chain description;
       sign-off timing in shift. Not done: a shift simulation with SDF.
   * - S9
     - A staging flop on a nearby ungated leaf would load every cycle, and
       the clock-based exceptions would hide the incoherent bit.
     - major
     - Each new flop stays on the tree of the clock gate that synthesis
       gave it (status staging, snapshot or core_clk), at a leaf with room
       or on a new leaf buffer of that tree.
     - sign-off equivalence and crossings on the ECO's database; the clock
       report; the clock lines of the ECO log (run record r15)
   * - S10
     - The plan ended at timing repair and named neither the patches, the
       ECO's sign-off configuration nor the views.
     - major
     - The change is the patch set of the ECO, its script and its sign-off
       configuration, with release 1.2's views.
     - make signoff on both databases (run record r16)
   * - S11
     - The specification and interface notes must state the new register,
       its timing after each reset and the wider snapshot.
     - minor
     - Both documents give them from release 1.2.
     - the testbench, written from those documents

Release 1.3: 150 MHz grade
--------------------------

The plan of the 150 MHz grade (the budgets in the specification and the
floorplan notes, and the grade's constraints) was reviewed before its first
routed run, by a reviewer who read only the requirements, the specification
and the plan. The findings are G1 to G8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The grade's first global route overflowed, and every timing remedy
       adds cells to channels that are already full. The placed utilization
       may not exceed 54 %.
     - major
     - The congestion is traced to its cause before detailed routing, and
       the remedies with their figures stand in the grade's settings.
     - global route without overflow, and the floorplan check on the
       grade's placed database (run records of the grade)
   * - G2
     - The SRAM read margin of about +0.5 ns is a placement figure; release
       1.1's sign-off worst path was +0.512 ns, so an SRAM read may have
       lost more between placement and sign-off, and the OCV on the
       unshared clock path adds to it.
     - major
     - The worst path of each class is measured on the routed databases of
       release 1.1 and of the grade, at each corner in a session of its own
       (``scripts/path_classes.tcl``), and the earlier SRAM clock is decided
       from those figures.
     - path classes in the grade's run records; sign-off timing
   * - G3
     - An SRAM clocked one whole buffer level earlier can break the skew
       limit, since release 1.1 leaves 0.259 ns of room.
     - major
     - Any offset of the SRAM clock stays within the macro spread of
       0.15 ns that the clock report checks, which is below that room.
     - the clock report on the grade's database
   * - G4
     - Static IR drop grows with the clock, by 150/140 at the same activity,
       and the plan gives no figure.
     - minor
     - The grade keeps release 1.1's grid. Its drop is judged by sign-off at
       the grade's workload.
     - sign-off power grid and IR drop on the grade
   * - G5
     - The two scan_en rows of the budget table were wrong: the shift
       budgets are 23.8 ns (core_clk) and 23.0 ns (ring_clk).
     - minor
     - Corrected in the specification.
     - none needed
   * - G6
     - The flow cuts the arrival of scan_en against core_clk at the ring_clk
       registers, which shift times; the constraints and the specification
       said that no sign-off mode times it.
     - minor
     - The statements are corrected. The difference is that of the two
       mean clock arrivals on a margin of about 20 ns, so the flow keeps the
       cut.
     - sign-off timing in shift on the grade
   * - G7
     - The flow times scan_mode, which sign-off holds constant in both
       modes, while the constraints said that the flow bounds nothing that
       sign-off leaves free.
     - minor
     - The statement is corrected. The budgets stay, because they serve the
       hold repair of the reset bypass.
     - none needed
   * - G8
     - The abstract could change if the grade's port cells changed the
       antenna data on a pin.
     - minor
     - The grade's LEF is written from its own database and compared with
       release 1.1's.
     - the [[rebuilt]] LEF check of the grade's sign-off
