Elwha-LDPCD specification
=========================

Elwha-LDPCD (``ldpcd``) is a hard macro that decodes a terminated spatially
coupled LDPC code with a sliding-window, flooding sum-product decoder. It runs
at 140 MHz on IHP SG13G2 and holds eight kit SRAMs. Four instances abut in a
row on the receiver chip, one per proximity-link channel, and talk to software
through a register ring that passes from instance to instance. The block is
built flat, as one netlist and one floorplan.

The ports, the ring registers and the ordering rules at each port are given in
the Elwha-LDPCD interface notes. This document describes how the
block works inside.

Code
----

The code comes from a (3,6)-regular protograph with coupling memory 2, lifted
by 256 x 256 circulant permutation matrices.

* A frame has L positions (4 <= L <= 1023). Each position carries 512 coded
  bits in two columns j = 0, 1 of 256 bits each. Bit i of column j at position
  p is the variable (p, j, i).
* There are L + 2 check positions r = 0 .. L+1 with 256 check rows each.
  Check row (r, i') meets, for each offset k = 0, 1, 2 and column j, the
  variable (r - k, j, (i' + s) mod 256), where s = S[r mod 8][k][j] is an
  entry of the shift table. A check row therefore has six edges, one per
  circulant slot (k, j).
* An edge is present when its variable position r - k lies in 0 .. L-1.
  Variables outside the frame are known zeros.
* Column 0 carries the data. Positions 0 .. L-3 carry 256 user bits each,
  less the bits that the encoder sets (below). Column 0 of positions L-2 and
  L-1 is chosen by the encoder so that check positions L and L+1 are
  satisfied (the termination). Column 1 of every position is parity: check
  position r determines column 1 of position r through slot (0, 1).
* With the default table the termination system (512 unknowns, check
  positions L and L+1) has rank 510 when L mod 8 is 1, 2 or 5, 509 when it
  is 3, 4 or 6, and 508 when it is 0 or 7. A random user word therefore has
  a termination with probability 1, 1/2 or 1/4, and at the default L = 16
  three words in four have none. The reference encoder sets bit 0 of column
  0 at position L-3 when the rank is 509 or 508, and bit 0 at position L-4
  as well when it is 508, which always gives a termination. The framer
  leaves these 0, 1 or 2 bits to the encoder, so a frame carries 256(L - 2)
  user bits less that many.

The default shift table, loaded by a ring reset, is listed below. Entry
S[q][k][j] sits at index 6q + 2k + j.

.. list-table:: Default shift table S[q][k][j]
   :header-rows: 1

   * - q
     - (0,0)
     - (0,1)
     - (1,0)
     - (1,1)
     - (2,0)
     - (2,1)
   * - 0
     - 60
     - 163
     - 52
     - 114
     - 215
     - 251
   * - 1
     - 225
     - 122
     - 1
     - 41
     - 56
     - 147
   * - 2
     - 50
     - 230
     - 5
     - 251
     - 160
     - 107
   * - 3
     - 203
     - 128
     - 178
     - 182
     - 192
     - 39
   * - 4
     - 174
     - 45
     - 149
     - 147
     - 234
     - 72
   * - 5
     - 158
     - 12
     - 188
     - 186
     - 236
     - 216
   * - 6
     - 46
     - 204
     - 255
     - 59
     - 217
     - 251
   * - 7
     - 203
     - 132
     - 215
     - 245
     - 12
     - 114

The table was drawn from a seeded pseudo-random generator and kept because its
lifting has no cycle of length four across eight consecutive check positions.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - channel LLR (port)
     - 6-bit two's complement, 2 fraction bits
     - -8.0 .. +7.75
   * - message (banks, lanes)
     - 8-bit sign-magnitude, 3 fraction bits; bit 7 is the sign
     - -15.875 .. +15.875
   * - phi value
     - 8-bit unsigned, 5 fraction bits
     - 0 .. 7.96875
   * - phi sum
     - 11-bit unsigned, 5 fraction bits, saturating at 2047
     - 0 .. 63.97
   * - a-posteriori sum
     - 10-bit two's complement, 3 fraction bits
     - -64.0 .. +63.875

A positive LLR or message favours bit 0. The loader converts a channel LLR x
(raw value -32 .. 31) into the message with sign (x < 0) and magnitude 2|x|,
which is exact. A message with magnitude 0 and sign 1 (negative zero) is read
as zero; the lanes never write one.

Phi tables
----------

phi(x) = -ln(tanh(x / 2)) for x > 0. Both tables round half away from zero.

* Forward table, magnitude m = 0 .. 127 to phi value:
  P(m) = min(255, round(32 phi(m / 8))) for m > 0, and P(0) = 255.
* Inverse table, phi sum u = 0 .. 2047 to magnitude:
  M(u) = min(127, round(8 phi(u / 32))) for u > 0, and M(0) = 39, the
  smallest magnitude whose phi value rounds to 0.

A zero sum only says that every other edge lies at or above 4.875, so M(0)
answers that bound. With M(0) = 127 a check whose five other edges were all
above 4.875 answered 15.875, which outvoted the channel and two checks; the
reference model then decoded worse as Eb/N0 rose from 3 to 6 dB (61 to 103
user-bit errors per frame at L = 6), and with M(0) = 39 it left 2.3 errors at
2.5 dB and none from 5 dB on (L = 6, N = 4, six frames per point).

The reference model computes both tables in double precision, and
``model/gen_tables.py`` writes them as the RTL modules
``ldpcd_phi_table`` and ``ldpcd_inverse_phi_table``. M(u) is 0 for every
u >= 111, so the inverse table is a comparator and a 7-bit lookup.

Check node
----------

For a check row with edge messages Q_e (e = the six slots), an absent edge
enters as phi 0 and sign 0 whatever its word holds. With p_e = P(abs(Q_e)) and
sign bits g_e, the result on edge e is

* magnitude M(min(2047, sum of p_f over f != e)),
* sign (XOR of g_f over f != e).

The sum of five phi values is at most 1275, so the saturation at 2047 never
acts and the order of the additions does not matter. The check lane is split
into two halves, one per column. Each half forms its three-edge sum and
parity and its three two-edge exclusive sums, and the halves exchange the
three-edge sums and parities.

Variable node
-------------

For a variable with channel message c (the converted LLR) and incoming
messages R_k from its three rows (zero where a row is outside the window, is
fresh or is absent), the lane computes, in two's complement,

* APP = c + R_0 + R_1 + R_2, which always fits in 10 bits,
* Q_k = APP - R_k (formed directly as c plus the other two messages),
  saturated to -127 .. +127 and written in sign-magnitude,
* the decision bit (APP < 0).

Window schedule
---------------

The window at step t (t = 0 .. L-1) holds variable positions t .. t+3 and
check positions t .. t+3. Variable positions at or beyond L are absent: they read no
LLR, write nothing and give no decisions. Each step runs N iterations (N = 1
.. 4 from the configuration, 4 after reset), each a check phase followed by a
variable phase. After the last iteration position t is decided and the window
moves by one position.

Check phase
   The four check positions t .. t+3 are processed, 64 words each, in the
   order t, t+1, t+2, t+3. Each cycle reads one word address in all six
   banks, and byte m of every bank goes to check lane m. The result R is
   written back in place on bank (k, j) when the edge is present, its variable
   position r - k is at least t (inside the window), and the row is not fresh
   in iteration 0. Edges to the two decided positions t-1 and t-2 keep their
   last Q.

Variable phase
   The four variable positions t .. t+3 are processed, 64 groups each, in the
   order t, t+1, t+2, t+3. Group b of a position holds the variables b + 64m,
   m = 0 .. 3, so each column processes one group per cycle on four variable
   lanes (eight lanes in total). For the edge of slot (k, j), the row is
   r = p + k. R_k counts as zero when r > t+3 (outside the window) or when the
   row is fresh in iteration 0. Q_k is written when p <= L-1 and r <= t+3.
   The last condition disables the three (position, k) pairs (t+2, 2),
   (t+3, 1) and (t+3, 2) of each column, whose rows t+4 and t+5 share their
   bank slots with rows t and t+1, which still hold the last Q of decided
   variables.

Fresh rows
   A row is fresh in iteration 0 of the step at which it enters the window:
   every row t .. t+3 at step 0, and row t+3 at a later step. A fresh row's
   check phase writes nothing, and the following variable phase counts its R
   as zero and writes Q into it. This initializes the row without an extra
   pass.

Decisions
   In the variable phase of the last iteration, position t is processed first.
   Column 0 decisions of position t go into the decision buffer, when t <= L-3.
   That variable phase starts only when the decision buffer is empty; the
   pipeline is drained at that point, so the wait costs nothing else, and a
   framer that holds dec_ready low never loses a position.

Step boundary
   Step t starts when the positions t .. min(t+3, L-1) are fully loaded in the
   LLR buffer. After step L-1 the frame is done, and the window starts the
   next frame once the loader has begun it (see Frame start).

Memories
--------

The organization follows "Memory-Based Low Density Parity Check Code Decoder
Architecture Using Loosely Coupled Two Data-Flows" (Kang and Park): one word
per edge group, written back in place, banks split so that reads and writes
of different groups overlap, and table-based phi functions. Its 5-bit
messages are widened to 8 bits here.

Edge banks
   Six RM_IHPSG13_2P_256x32_c2_bm_bist macros, one per slot (k, j). Port A
   reads and port B writes, always full words. The edge of check row (r, i')
   in slot (k, j) lives in bank (k, j) at address (r mod 4) x 64 + (i' mod 64),
   byte i' div 64 (byte m is bits 8m+7 .. 8m). A word therefore holds the rows
   a, a+64, a+128 and a+192 of one check position.

   In the check phase every bank is read at the same address, so byte m is the
   edge of lane m. In the variable phase, bank (k, j) is read for group b at
   a = (b - s) mod 64 with s = S[r mod 8][k][j] and r = p + k. The byte that
   belongs to lane m is byte (m - rot) mod 4, where
   rot = (s div 64 + (1 if b < s mod 64 else 0)) mod 4. The lane rotator turns
   the word back into lane order after the read, and forward again for the
   write in place.

LLR buffers
   Two RM_IHPSG13_1P_256x64_c2_bm_bist macros, one per column, each with eight
   position slots of 32 words. Global position x (counted across frames) uses
   slot x mod 8. Word w of a slot holds the groups 2w and 2w+1 as eight
   messages: byte 4g + m is the variable (2w + g) + 64m. The loader writes
   with byte masks. The variable phase reads word b div 2 at even b and keeps
   the second half for b + 1, so each buffer is read every second cycle and
   the loader writes in the other cycles.

Every bank address is read at most once in a phase and written a fixed number
of cycles later, so read and write of one address can meet only across a
phase boundary. The phase length drains the pipeline before the next phase
reads. The two-port macro has no collision logic: a read and a write of one
address in one cycle must never happen, and the testbench asserts it.

Pipelines
---------

Cycle 0 is the cycle in which the read address is on the SRAM pins; the SRAM
samples it at the end of that cycle. A write lands at the end of the cycle in
which its address and data are on the port B pins.

.. list-table:: Check phase pipeline
   :header-rows: 1

   * - cycle
     - register at the end of the cycle
   * - 0
     - SRAM samples the read address
   * - 1
     - DOUT register (placed at the macro pins)
   * - 2
     - phi lookup, six per lane
   * - 3
     - three-edge sums, two-edge exclusive sums, parities (per half)
   * - 4
     - exchange register (each half receives the other's sum and parity)
   * - 5
     - write register: final exclusive sum, inverse phi, sign
   * - 6
     - SRAM writes in place

.. list-table:: Variable phase pipeline
   :header-rows: 1

   * - cycle
     - register at the end of the cycle
   * - 0
     - SRAM samples the read address (banks and LLR buffer)
   * - 1
     - DOUT register
   * - 2
     - rotate into lane order, convert to two's complement, zero masking
   * - 3
     - extrinsic sums (channel plus the other two edges), decision from the
       full sum
   * - 4
     - write register: saturation, sign-magnitude, rotate back
   * - 5
     - SRAM writes in place

From read address to in-place write the check phase takes 7 cycles and the
variable phase 6, within the limit of 8. The bank address generator computes
each address in the cycles before cycle 0 and keeps it, delayed, for the
write.

Cycle counts
------------

A phase issues 256 reads in 256 consecutive cycles and then waits 6 cycles, so
the last write of the check phase lands at the end of phase cycle 261 and the
first read of the next phase is sampled at the end of phase cycle 262. A phase
therefore takes 262 cycles and an iteration 524 cycles. A step takes
N x 524 + 2 cycles, 2,098 cycles at N = 4, and a frame adds the
configuration copy at its first step (see Frame start). The requirement is at
most 528 cycles per iteration and at most 2,150 cycles per position.

Loader
------

A position arrives as 128 beats of four LLRs in natural order: beats 0 .. 63
carry column 0 variables 4e .. 4e+3 (e the beat index), beats 64 .. 127 carry
column 1 in the same way. One beat therefore holds the variables b0 .. b0+3
with b0 = 4 (e mod 16) and m = (e mod 64) div 16, and it is written as two
masked words: word b0/2 with bytes m and 4+m, and word b0/2 + 1 with bytes m
and 4+m.

* After a core reset the loader discards beats until it sees llr_first. A beat
  without llr_first where a frame must begin is discarded as well.
* The loader writes global position x only when x - G < 8, where G is the
  global position of the window's position t (after a frame, the first
  position of the next frame).
* The loader loads positions 0 .. 3 of a frame without knowing its length.
  It loads position 4 and later only after the window has started that frame
  and captured its configuration.
* A frame cut short: when llr_first arrives before the current frame has all
  its L positions, the loader keeps that beat in the port register, completes
  the frame with zero LLRs (by a zero flag per slot, which the variable phase
  reads as a zero LLR) for the whole position in progress and every later
  one, counts the frame in the status, and then accepts the new frame. The
  beats of the position in progress that had arrived are discarded. At most
  one more beat is taken meanwhile, into the skid register.
* From release 1.2 the loader counts the saturated LLRs of every transfer
  (the codes +31, -31 and -32) for the SATURATED register. The count reads
  the port or skid register that the transfer loaded, one cycle later, and
  adds the beat's number to a 16-bit counter in the next cycle. Both stages
  are cleared by the core reset, and the counter wraps.

Frame start
-----------

The window starts a frame when it has finished the previous frame (or is
idle) and the loader has begun a new one. At that point it copies the
configuration (frame length, iteration count, shift table) from the ring
domain, and this copy is the frame's configuration for all its steps. The
frame counter in the status counts these starts, so software knows when a
new configuration may be written for the next frame.

The copy is a four-phase handshake. The core raises a request; the ring
domain sees it through a synchronizer, loads a staging copy of its registers
with the configuration-valid bit, and raises an acknowledge; the core sees the
acknowledge through a synchronizer and captures the staging copy. The staging
registers have no reset and change only on that load, so a ring reset during
the capture cannot alter them. The ring domain always acknowledges. The core
captures the copy when its valid bit is set; otherwise it keeps its shadow
if the shadow is valid, and if there is no valid shadow it waits and asks
again. A core reset clears the shadow-valid bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - scan shift mode
   * - core
     - core_clk
     - 7.142 ns (140 MHz), setup uncertainty 0.2 ns, hold 0.05 ns
     - 40 ns
   * - ring
     - ring_clk
     - 40 ns (25 MHz), asynchronous to core, setup uncertainty 1.0 ns, hold 0.05 ns
     - 40 ns

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain. In scan mode (scan_mode high) the
synchronizers pass the port straight through, so the tester controls reset.

A core reset alone stops decoding: the window, the loader and the decision
buffer return to idle, the shadow becomes invalid, llr_ready and dec_valid are
low, and the loader discards beats after the reset until llr_first. The ring
keeps answering; its status registers keep their last snapshot and the status
flag shows the core in reset.

A ring reset alone restores the ring registers to their reset values (default
shift table, L = 16, N = 4, configuration-valid clear) and clears the ring
node, which forwards nothing while in reset. The core keeps decoding with its
own shadow, and at the next frame start it keeps that shadow.

Each domain receives the other's reset state through a synchronizer. While
either side is in reset, both ends of each handshake are held clear, so no
half-finished handshake survives the reset. After its reset a domain takes
part in the handshakes only once the other domain has seen it in reset and
has cleared its own half of both, which the other domain signals through a
second synchronizer. A reset of any length is therefore seen on both sides,
and neither side acts on a request or acknowledge from before it.

Modes are ``func`` and ``shift``. The block has full scan, eight core chains
and one ring chain, and its clock gates (sg13g2_slgcp_1 behind a wrapper) take
scan_en as their test enable. Scan ports are declared in the RTL. The shift
mode covers the whole scan test at 25 MHz, the shift cycles with scan_en high
and the capture cycles with scan_en low. The layout flow uses a third set of
constraints (``flow``) that leaves both test controls free.

.. list-table:: Test controls in each mode
   :header-rows: 1

   * - port
     - func
     - shift
     - flow
   * - scan_mode
     - 0 by case analysis. The reset synchronizers drive the resets.
     - 1 by case analysis. Each reset port drives its domain's resets
       directly, and the timer sees the bypass.
     - free, 0 ns input delay against core_clk (the 150 MHz grade also 16 ns
       against ring_clk)
   * - scan_en
     - 0 by case analysis. Every flop takes D, and each clock gate follows
       its enable.
     - Timed input, 0 to 16 ns after the mean clock arrival, against
       core_clk at the core_clk registers and clock gates and against ring_clk
       at the ring_clk ones. High, every flop takes SCD and every clock gate
       is open. Low, the block captures as in func.
     - free, 0 ns input delay against core_clk (the 150 MHz grade also 16 ns
       against ring_clk)

scan_en reaches 3,512 endpoints on core_clk and 926 on ring_clk in either part, the SCE pins
of the scan flops and of the clock gates. The tester drives it in the same
40 ns cycle to both clocks' registers, and each clock comes from the tester
on its own pin, so each register's budget counts from its own clock. The
arrival given against the other clock also reaches it. In shift that
path is timed for setup between the two 40 ns clocks and has no hold check,
like every path between the clocks (exceptions 3 to 6 below).

In the 140 MHz part's flow constraints the input delay of the test controls
against core_clk also reaches the ring_clk registers, where the bound of
exception 3 times it at one core period. No sign-off mode bounds that path
at one core period. The 150 MHz grade's flow constraints give the test
controls an input delay against each clock instead, 0 ns against core_clk
and the shift budget of 16 ns against ring_clk, and cut the arrival against
one clock at the other clock's registers for setup. The core_clk registers
then get 6.466 ns, against 23.8 ns in shift, which is conservative and costs
only the sizing of the two fanout trees. The ring_clk registers get the
shift budget. Shift also times the cut arrival, between the two 40 ns
clocks. It differs from the ring_clk one by the difference of the two mean
clock arrivals (about 0.5 ns) on a margin of about 20 ns, so the flow does
not bound it. scan_mode, which sign-off holds constant in both modes, takes
the same budgets in the flow, so that repair sees the reset bypass.

150 MHz grade
~~~~~~~~~~~~~

The 150 MHz grade is the 140 MHz part's design, outline and pins at a core
clock of 150 MHz (6.666 ns). The testbench measures 2,123
cycles per position at 6.666 ns, two more than at 7.142 ns, because the ring
side of the configuration copy takes a fixed time in ns. The grade carries
36.2 Mb/s of coded data per instance. Every other target stays as for
the 140 MHz part: the port budgets in ns, the ring and shift clocks at
25 MHz, the uncertainties and derates, hold at the fast corner, clock
insertion and skew, IR drop and the checks of the hand-off views. The
grade's constraints (``constraints/ldpcd_150.sdc``) differ from the part's
in the core period, in the bound of every path exception below (6.666 ns)
and in how the flow times the test controls (see Test controls in each
mode).

The budgets follow from the figures of release 1.1's routed database, which
release 1.2 keeps outside the ECO's cones, at the slow corner, with the 5 %
late derate and 0.2 ns of setup uncertainty, which leave 6.466 ns between the
launch and the capture edge. The worst path of each class was taken by
``scripts/path_classes.tcl`` on that database with one corner loaded, as
sign-off times it (run record r17). The right column subtracts the 476 ps by
which the period shrinks, on a path that keeps its delay.

.. list-table:: Budgets of the 150 MHz grade
   :header-rows: 1

   * - path
     - release 1.1 / 1.2 at 7.142 ns
     - at 6.666 ns
   * - SRAM read into its DOUT register
     - clock to DOUT 5.25 to 5.39 ns before derates (5.51 to 5.66 ns
       with them), +1.007 ns routed (u_bank_k1_j0)
     - +0.531 ns with the SRAM clock pin on a leaf of its own registers;
       every ps by which the SRAM is clocked earlier adds to it
   * - worst register to register (u_check_m1_j0.other_sum_q to
       u_bank_k2_j0.write_data_q, across the corridor)
     - +0.512 ns, as sign-off
     - +0.036 ns
   * - dec_ready (3.6 ns in) to the enable of the decision buffer's clock
       gate
     - +0.516 ns (+0.578 ns in the pair check)
     - +0.040 ns
   * - LLR inputs (2.5 ns in) into the port register
     - 4.44 ns left inside the block
     - 3.97 ns
   * - llr_ready (2.5 ns out), from a flop
     - 4.44 ns
     - 3.97 ns
   * - dec_valid, dec_last, dec_data (3.6 ns out), from flops
     - 3.34 ns
     - 2.87 ns
   * - crossings and reset ports, bound of one core period without clock
       latency
     - 7.142 ns, about +5.5 ns
     - 6.666 ns, about +5.0 ns
   * - scan_en in the flow to the core_clk registers
     - 6.942 ns after uncertainty
     - 6.466 ns, against 23.8 ns in shift
   * - scan_en in the flow to the ring_clk registers
     - 7.142 ns as a crossing bound, +0.034 ns after the ECO of release 1.2
     - 23.0 ns, as in shift (40 ns less the 16 ns budget and 1.0 ns of
       uncertainty)
   * - SRAM input hold, 0.92 ns at the slow corner
     - met by hold buffers on every SRAM input
     - the same, since hold does not depend on the period

The register paths that limit are the worst paths of release 1.1, which
had the least margin to lose, and dec_ready. The SRAM reads keep about
half a nanosecond, and the crossings, the ring and the other ports several.
The plan for each cause is in the Elwha-LDPCD floorplan notes (150 MHz
grade).

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints set six path exceptions, written once for both modes. They
come in three pairs, and each pair replaces the timed paths by a bound of one
core period (7.142 ns, measured without clock latency) and drops their hold
or removal checks. The pairs cover the paths from the reset ports
(``$resets`` is core_rst_n and ring_rst_n), from core_clk to ring_clk, and
from ring_clk to core_clk. In func the bounds between the clocks start at
each clock (``$core_launch`` is ``[get_clocks core_clk]``). In shift they
start at the clock's registers (``[all_registers -clock core_clk]``), so that
scan_en's input delay against one clock is not bounded as a crossing at the
other clock's registers, and the hold false paths also cover those scan_en
endpoints. No multicycle path is set.

.. list-table:: Path exceptions and their endpoints in the 140 MHz part
   :header-rows: 1

   * - no.
     - SDC command
     - func
     - shift
     - endpoints
   * - 1
     - ``set_max_delay 7.142 -ignore_clock_latency -from $resets``
     - 6
     - 744
     - In func, RESET_B of the four reset synchronizer flops and the bypass
       input (A1) of the two reset synchronizer multiplexers. In shift,
       RESET_B of every flop with an asynchronous reset (737) and seven
       buffer inputs.
   * - 2
     - ``set_false_path -hold -from $resets``
     - 4
     - 737
     - The removal checks at the RESET_B pins of exception 1.
   * - 3
     - ``set_max_delay 7.142 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]``
     - 62
     - 62
     - D of the four ring-side synchronizer first stages and of the 58
       status snapshot registers.
   * - 4
     - ``set_max_delay 7.142 -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]``
     - 402
     - 402
     - D of the four core-side synchronizer first stages, of the 397 shadow
       bits and of copy_accept.
   * - 5
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]``
     - 62
     - 988
     - The endpoints of exception 3, and in shift also the 926 SCE pins on
       ring_clk, where scan_en arrives against core_clk.
   * - 6
     - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]``
     - 402
     - 3,914
     - The endpoints of exception 4, and in shift also the 3,512 SCE pins on
       core_clk, where scan_en arrives against ring_clk.

The counts were taken on the routed databases of run r24 by
``scripts/exception_endpoints.tcl``, which prints one line per exception and
mode and fails when an exception in the constraints matches no endpoint.
A bound counts the endpoints at which it sets the required time. A hold
false path counts the endpoints whose hold or removal check it removes,
found with the false paths held back. An endpoint under two exceptions
counts for each, so the table adds up to 938 endpoints in func (470
distinct) and 6,847 in shift (5,646 distinct), 7,785 in all.

The database that the ECO starts from lacks the 16 SATURATED snapshot bits
under exceptions 3 and 5 and the ECO's flops with a reset and scan enables
under exceptions 1, 2, 5 and 6 in shift. The grade's netlist is synthesized
anew, and its reset paths in shift end only at RESET_B pins, where the
140 MHz part's also reach seven buffer inputs. The grade's flow mode adds
two setup false paths for the test controls, which the sign-off modes do
not set.

.. list-table:: Endpoints per exception, func / shift, run r24
   :header-rows: 1

   * - no.
     - ECO's start
     - 140 MHz part
     - 150 MHz grade
   * - 1
     - 6 / 700
     - 6 / 744
     - 6 / 737
   * - 2
     - 4 / 700
     - 4 / 737
     - 4 / 737
   * - 3
     - 46 / 46
     - 62 / 62
     - 62 / 62
   * - 4
     - 402 / 402
     - 402 / 402
     - 402 / 402
   * - 5
     - 46 / 956 (910 SCE pins)
     - 62 / 988 (926 SCE pins)
     - 62 / 988 (926 SCE pins)
   * - 6
     - 402 / 3,877 (3,475 SCE pins)
     - 402 / 3,914 (3,512 SCE pins)
     - 402 / 3,914 (3,512 SCE pins)
   * - sum
     - 7,587
     - 7,785
     - 7,778

Sign-off counts 9 exceptions, which we read as the six commands above and
the three set_case_analysis commands of the mode control, which cover no
endpoint. Its excepted endpoints are 7,589 for the ECO's start, 7,794 for
the 140 MHz part and 7,780 for the grade, two, nine and two more than our
sums. The differences equal the buffer and multiplexer inputs under
exception 1 (two in func, and the 140 MHz part's seven in shift), which
sign-off also credits to exception 2 although they carry no hold check.

.. list-table:: Endpoints of the clock domain crossings, all in u_config_crossing
   :header-rows: 1

   * - direction
     - registers
     - endpoints
     - protected by
   * - core to ring
     - first stages of u_copy_request_sync, u_status_acknowledge_sync,
       u_core_running_sync and u_core_clear_sync
     - 4
     - two-flop synchronizer
   * - core to ring
     - ring_frames_started, ring_positions_decided, ring_frames_cut,
       ring_shadow_valid, ring_window_busy, and in the delivered parts
       ring_saturated
     - 58 (42 in the ECO's start)
     - status snapshot handshake
   * - ring to core
     - first stages of u_copy_acknowledge_sync, u_status_request_sync,
       u_ring_running_sync and u_ring_clear_sync
     - 4
     - two-flop synchronizer
   * - ring to core
     - shadow (shift table, frame length, iterations)
     - 397
     - configuration copy handshake
   * - ring to core
     - copy_accept, which samples staged_valid
     - 1
     - configuration copy handshake

Reset ports (exceptions 1 and 2)
   In func each reset port reaches only its own reset synchronizer. The reset
   is asserted asynchronously and released through the synchronizer (see
   Clocks, resets and modes), so a release close to a clock edge can at worst
   leave the first stage metastable for one cycle. The second stage keeps its
   reset value at that edge because its D input is still low. The removal
   check can therefore be dropped, and the bound keeps the route from each
   port to its synchronizer within one core period. The multiplexer inputs are the
   scan bypass, which case analysis switches off (scan_mode low), so the
   bound ends there on a path that is never live. The reset synchronizer's
   unit testbench checks that the synchronized reset falls with its port,
   rises only at a rising edge of its own clock, and rises neither before the
   second nor after the third edge after the port, with releases placed as
   close as 1 ps to a clock edge.

   In shift the bypass takes each port to every flop of its domain that has
   an asynchronous reset. The bound is tighter than the recovery check at the
   40 ns shift period that it replaces. The removal check can be dropped only
   if the test program keeps both resets high while the chains shift and
   changes them only with the clocks stopped. The chain shift test holds both
   resets high, and nothing checks the second condition.

Synchronizer first stages (exceptions 3 to 6)
   core_clk and ring_clk are asynchronous. Each domain's reset state and the
   request and acknowledge of both handshakes cross through a two-flop
   synchronizer, as described in Frame start and in Clocks, resets and modes.
   A setup or hold violation at the first stage is metastability, and the
   first stage has one full period of its clock to settle before the second
   stage samples it. The bound keeps every crossing within one core period,
   which the handshake margins below rely on.

Configuration copy (exceptions 4 and 6)
   The ring domain loads the staging registers and staged_valid at the ring
   edge that raises the acknowledge (see Frame start). copy_accept samples
   staged_valid two core edges after the first stage of the acknowledge
   synchronizer has captured it, and the shadow samples the staging one edge
   later. Both therefore sample at least two core periods after the ring
   edge that launched the data, and the bound leaves about one core period
   of margin, less the difference between the two clock insertion delays.
   The staging changes only at the next load, which needs a new request, and
   the core raises one only after it has withdrawn this one and seen the
   acknowledge fall. Hold is therefore not at risk.

Status snapshot (exceptions 3 and 5)
   The core loads its status staging from a single registered enable and
   raises the acknowledge at the same core edge. The snapshot registers
   capture the staging at the ring edge after the acknowledge has passed its
   synchronizer, at least two ring periods (80 ns) after the staging changed.
   The staging is held until the ring has withdrawn its request and asked
   again. The snapshot registers hold the snapshot fields of FRAMES,
   POSITIONS and STATUS, and from release 1.2 SATURATED, 58 bits in all
   (see Registers in the Elwha-LDPCD interface notes).

In shift the crossings keep the same D endpoints, because the flops' D
checks do not depend on scan_en. No shift path crosses between the domains,
since every chain stays within one clock. The test sequence gives the
capture pulses of the two clocks in different tester cycles, core_clk first
(Elwha-LDPCD integration notes, Test sequence), so a path between the
clocks is captured at least one 40 ns cycle after its launch, and
exceptions 5 and 6 remove no hold check that a capture could need. The
scan_en arrivals that exceptions 5 and 6 add in shift are no crossings of
data. The tester gives scan_en
against each clock, and each register's hold check against its own clock's
budget stays (worst +0.273 ns at the fast corner on core_clk, +0.400 ns on
ring_clk, 140 MHz part, run r24). The arrival against the other clock is timed for
setup only, as a path between two 40 ns clocks.

Floorplan
---------

The eight SRAMs stand in four rows of two, west and east of a central
corridor, with their pin edges facing two horizontal processing channels:
channel 0 holds the column 0 variable lanes, the check halves of column 0 and
the decision buffer, and channel 1 the column 1 lanes, the check halves of
column 1 and the ring node. Only the three-edge sums and parities of the check
lanes cross between the channels, through the corridor, which also carries
the clock trunk. The outline, the rows, the pins, the power grid and the
derivation of the sizes and margins are in the floorplan notes
(Elwha-LDPCD floorplan). The abutment, clock and supply assumptions for the
chip are in the Elwha-LDPCD integration notes.
