Elwha-LDPCD interface
=====================

This note gives what is seen at the ports and registers of ``ldpcd``, fully
enough to build a testbench or a driver from it. The internal working is in
the Elwha-LDPCD specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - core_clk
     - in
     - 1
     - -
     - south
     - core clock, 140 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ring_clk
     - in
     - 1
     - -
     - south
     - ring clock, 25 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - llr_valid
     - in
     - 1
     - core
     - south
     - an LLR beat is offered
   * - llr_ready
     - out
     - 1
     - core
     - south
     - the beat is taken in this cycle if llr_valid is high
   * - llr_first
     - in
     - 1
     - core
     - south
     - the beat is the first of a frame
   * - llr_data
     - in
     - 24
     - core
     - south
     - four 6-bit LLRs; LLR n in bits 6n+5 .. 6n
   * - dec_valid
     - out
     - 1
     - core
     - north
     - a decision beat is offered
   * - dec_ready
     - in
     - 1
     - core
     - north
     - the beat is taken in this cycle if dec_valid is high
   * - dec_last
     - out
     - 1
     - core
     - north
     - the beat is the last user beat of a frame
   * - dec_data
     - out
     - 16
     - core
     - north
     - sixteen decided bits; bit n is variable 16e + n of beat e
   * - ring_in_valid
     - in
     - 1
     - ring
     - west
     - a flit arrives
   * - ring_in_first
     - in
     - 1
     - ring
     - west
     - the flit is a packet header
   * - ring_in_data
     - in
     - 16
     - ring
     - west
     - flit
   * - ring_out_valid
     - out
     - 1
     - ring
     - east
     - a flit leaves
   * - ring_out_first
     - out
     - 1
     - ring
     - east
     - the flit is a packet header
   * - ring_out_data
     - out
     - 16
     - ring
     - east
     - flit
   * - scan_en
     - in
     - 1
     - -
     - south
     - scan shift enable, also the clock gates' test enable
   * - scan_mode
     - in
     - 1
     - -
     - south
     - test mode: reset synchronizers pass the reset ports through
   * - scan_in
     - in
     - 9
     - -
     - south
     - chain inputs: bits 0 .. 7 core chains, bit 8 the ring chain
   * - scan_out
     - out
     - 9
     - -
     - south
     - chain outputs, as scan_in

In functional use scan_en and scan_mode are held low. The scan chains are
stitched by the flow; in the RTL scan_out is driven low. The test sequence is
in the Elwha-LDPCD integration notes, Test mode.

LLR input
---------

A transfer takes place in each core cycle with llr_valid and llr_ready high. A
position is 128 beats: beats 0 .. 63 carry column 0, beats 64 .. 127
column 1, each beat four consecutive variables in increasing order (LLR n of
beat e is variable 4e + n of its column). A frame is L positions, the first
beat of position 0 with llr_first high and every other beat with llr_first
low. An LLR is 6-bit two's complement with 2 fraction bits; positive favours
bit 0.

* llr_ready is driven straight from a flop and never depends on llr_valid,
  llr_first or llr_data in the same cycle. Every beat enters a port register
  first. A beat that arrives while the port register is still held goes into
  a skid register. llr_ready is high in cycle n+1 exactly when the skid
  register is empty at the end of cycle n and the core is out of reset.
* The port can therefore take two beats back to back even when the loader
  takes none, and the block may hold two beats beyond the room in its
  buffer. Registering llr_ready costs no throughput, but the sustained rate
  is the loader's (below).
* llr_ready is low while the core is in reset. It rises at the third
  core_clk edge after core_rst_n rises, so the first beat is taken at the
  fourth.
* After a core reset, and wherever a frame must begin, beats without
  llr_first are accepted and dropped at up to one a cycle.
* The loader runs at most eight positions ahead of the window. It takes no
  beat out of the port register while the next position has no free slot,
  or while it waits for the window to start the frame (positions 4 and later
  of a frame), so llr_ready falls once the skid register fills.
* The loader takes at most one beat every second cycle; while the variable
  phase reads the buffer of the beat's column, at most one every fourth
  cycle. From an idle port the first three beats of a burst can come in
  consecutive cycles.
* An early llr_first (fewer than L positions received) cuts the frame: the
  beat is taken into the port register and held there while the cut frame
  is completed with zero LLRs, and then becomes the first beat of the new
  frame. The beat after it is taken into the skid register if it is offered,
  and llr_ready then stays low until the new frame starts loading. The
  position in progress reads as zero in full, so the beats of it already
  received are discarded. The cut frame is still
  decoded and delivered, and the cut count in STATUS rises.

Decoded output
--------------

A transfer takes place in each core cycle with dec_valid and dec_ready high.
For each user position p = 0 .. L-3 of a frame the block sends 16 beats; beat
e carries column 0 variables 16e .. 16e+15, bit n for variable 16e + n, 1 for
a decoded bit 1. dec_last is high on beat 15 of position L-3. dec_valid,
dec_data and dec_last hold still while dec_ready is low. Positions L-2 and
L-1 carry termination bits and are not sent.

While dec_ready stays low, the window runs until the last variable phase of
the next step that decides a user position, which can be step 0 of the next
frame, and waits there with the pipeline drained; nothing is lost.

Ring
----

The ring is a unidirectional chain of nodes, one per instance, clocked by
ring_clk, without backpressure. Each node registers every flit it forwards,
so a flit takes one ring cycle per node. A packet is two flits: a header with
ring_*_first high, then a data flit in the very next ring cycle.

.. list-table:: Header flit
   :header-rows: 1

   * - bits
     - field
   * - 15 .. 14
     - operation: 0 write request, 1 read request, 2 write response, 3 read response
   * - 13 .. 11
     - hop count
   * - 10 .. 8
     - reserved, forwarded unchanged
   * - 7 .. 0
     - register address

* A request with hop count above 0 is forwarded with the count lowered by one.
* A request with hop count 0 is taken by this node and leaves with only its
  operation changed (0 to 2, 1 to 3). A write keeps its data, and the
  register is written when the data flit arrives. A read leaves with the
  register in its data flit.
* Responses are forwarded unchanged.
* A node forwards nothing until it sees a header. A header not followed at
  once by a data flit (ring_in_valid low, or another header) is a cut
  packet: its write or read is not done, and the node starts over, treating
  a new header as such. The header has already been forwarded by then, so it
  travels to the end of the ring alone and no later node acts on it.
* While ring_rst_n is low, and in the first ring cycles after it (two cycles
  of reset synchronizer), ring_out_valid is low and nothing is taken. The
  first header that arrives after that is taken.

Software addresses instance n (counted along the ring from the sender,
starting at 0) with hop count n, and receives the response at the ring's end.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00 .. 0x17
     - SHIFT0 .. SHIFT23
     - read/write
     - 7 .. 0 entry 2n, 15 .. 8 entry 2n+1 of the shift table
     - default table
   * - 0x18
     - LENGTH
     - read/write
     - 9 .. 0 frame length L; a value below 4 decodes as 4
     - 16
   * - 0x19
     - ITERATIONS
     - read/write
     - 2 .. 0 iterations per step N; 0 and values above 4 decode as 4
     - 4
   * - 0x1A
     - CONTROL
     - read/write
     - 0 configuration valid
     - 0
   * - 0x1B
     - FRAMES
     - read only
     - 15 .. 0 frames started by the window (snapshot)
     - 0
   * - 0x1C
     - POSITIONS
     - read only
     - 15 .. 0 positions decided (snapshot)
     - 0
   * - 0x1D
     - STATUS
     - read only
     - 0 core out of reset (live), 1 shadow valid, 2 window busy (from a frame's first step to the end of its last), 15 .. 8 frames cut (snapshot)
     - 0
   * - 0x1E
     - SATURATED
     - read only
     - 15 .. 0 channel LLRs taken at magnitude 7.75 or more (snapshot), from release 1.2
     - 0

Bits not listed read 0 and ignore writes; so do addresses not listed. Shift
table entry e is S[e div 6][(e mod 6) div 2][e mod 2]. The snapshot registers
are refreshed from the core continuously, a few ring cycles apart, and keep
their last value while the core is in reset. A core reset clears FRAMES,
POSITIONS, the cut count and SATURATED, and the first snapshot after it
shows the new counts. Counters wrap.

SATURATED exists from release 1.2. In release 1.1 address 0x1E is not listed
and reads 0. It counts the channel LLRs whose code is +31, -31 or -32, up to
four in a beat, in every transfer at the LLR port since the last core reset
ended. Beats that the loader drops while it waits for llr_first count too,
because they are transfers. The zeros with which a cut frame is completed are
not, and do not count. The 16-bit count wraps like FRAMES and POSITIONS. At
the port's highest sustained rate (one beat in two core cycles, all four
LLRs saturated) it wraps after 234 us, so software that wants every event
must read it more often than that. A ring reset clears the ring's copy only.
The core keeps counting, and the next snapshot shows its count again.

Where requests meet
-------------------

Ring write against the configuration copy
   The copy is taken when the window starts a frame. The ring domain loads its
   staging copy at the ring edge where it first sees the synchronized request;
   a register written at that edge or later is not in the copy and applies to
   the next frame. Software that writes a new configuration after FRAMES has
   counted the start of frame F changes frame F+1 or a later one. The copy
   reads CONTROL bit 0 with the rest: with it clear the core keeps its shadow.

LLR loader against variable-phase reads
   Each LLR buffer has one port. A variable-phase read wins; the loader writes
   in the cycles without a read, so it can stall but never changes a word that
   the window reads in that phase (the slot rule keeps it out of the window's
   positions).

Bank read and write
   A two-port bank is read on port A and written on port B. No address is read
   and written in the same cycle, because each address is read once per phase
   and the phase length drains the pipeline.

dec_ready held low at a decision
   The last variable phase of a step that decides a user position waits until
   the decision buffer is empty. Any number of cycles of dec_ready low loses
   nothing.

Transfers during and right after each reset
   During a core reset llr_ready and dec_valid are low. After it the first
   beat with llr_first is taken as soon as llr_ready rises; earlier beats are
   dropped. A frame that was in progress is lost. During a ring reset the
   node forwards nothing; a packet cut by the reset of a neighbour is
   ignored by every later node. The core decodes on through a ring reset with its
   shadow.

SATURATED against the LLR port and the snapshot
   A transfer is in the core's count two core cycles after it is taken, and
   reaches SATURATED with the next snapshot. While both domains run, the ring
   takes a snapshot every 6 ring cycles: each direction of the handshake
   passes a two-flop synchronizer twice, and the core answers within one
   ring period at 140 MHz. A transfer is therefore in a snapshot taken at
   most 9 ring cycles later, and a read whose data flit is sampled after
   that snapshot returns it. Once the port is idle, a read taken one
   snapshot later returns the exact count. A read never mixes two snapshots, and FRAMES, POSITIONS, STATUS bits
   1 and 2, the cut count and SATURATED of one snapshot are taken at one core
   edge.

SATURATED after each reset
   During a core reset and after it, SATURATED keeps the last snapshot until
   the ring has seen the core out of reset and taken a new one. The new
   value counts only transfers after the reset. After a ring reset the node
   takes no header at the first two ring edges, and a read returns 0 until
   the first snapshot. A read serves the register as it stands before the
   ring edge at which the node samples the read's data flit. Counting ring
   edges from 1 at the first rising edge after the reset port rises, a read
   whose data flit is sampled at the 11th edge or later after a core reset
   returns the new snapshot (the 8th after one of at least five ring
   periods), and at the 10th or later after a ring reset or after both
   returns the core's count, which the ring reset has not touched. These
   bounds follow from the handshake at a core clock of 140 MHz. Each
   synchronizer on the way that resolves late adds at most one edge, up to
   three in all (five after a shorter core reset), and a slower core clock
   adds edges (the 12th after both, the 13th after a short core reset, at a
   20 ns core period).
