==========================
Lodestar-MAP specification
==========================

Lodestar-MAP maps 48 tributary channels between a byte-wide channelized
tributary bus and a 16-bit line stream toward an external OTN framer. Each
channel carries an E1, T1 or VC-12 signal in one fine-grain slot of the line
stream. In every 125 us line frame the channel gets one container, and the
number of client bytes in it (Cn) is chosen from the fill of the channel's
elastic store. The chip is one flat level in IHP SG13G2 with a pad ring, eight
SRAM macros and about 32,000 placed cells (estimate), and its core runs at
116.64 MHz.

The Lodestar-MAP interface specification defines everything seen at the
pins and registers, bit for bit.


Data flow
=========

Ingress
   The tributary bus brings one byte slot per trib_clk cycle (19.44 MHz).
   trib_rx counts the slots and sends every valid byte, with its channel
   number and frame mark, through a 16-entry FIFO into the core clock domain.
   The framer monitor checks the channel's framing (E1 FAS and CRC-4, T1 ESF
   and CRC-6, VC-12 BIP-2) and never changes a byte. The store writer puts the
   byte into the channel's 64-byte ingress store.

Justification
   Once per line frame the justification engine visits every channel in
   turn, samples its store pointers and filters the fill into Cn for the
   container that leaves in this frame. It also works out the frame phase,
   which tells the far end which data byte starts a client frame, and forms
   the two overhead words with their CRC-8.

Positioning
   The positioner builds the line frame one word at a time. For each payload
   word it decides with a per-channel accumulator which of the two bytes are
   data and which are stuff, reads the data bytes from the store and pushes the
   word into the 64-word line transmit FIFO.

Line
   line_tx sends one word per lrx_clk cycle on ltx_data with ltx_sof on word
   0, and the line clock goes back to the framer inverted on ltx_clk. line_rx
   registers lrx_data and lrx_sof and hands every word to the core through a
   16-word FIFO.

Deframing
   The deframer keeps frame alignment on lrx_sof, checks and corrects each
   container's overhead, applies the same data-byte rule as the positioner and
   writes the data bytes into the channel's 64-byte egress store. It turns the
   frame phase into the store address of the next client frame start.

Pacing
   The pacer visits each channel once per tributary round and decides whether
   the channel's slot carries a byte and whether that byte starts a client
   frame. The rate follows the received counts and is trimmed by the egress
   fill.

Egress
   trib_tx drives tout_data, tout_sync and tout_valid from the pacer's
   entries, in the same bus format as ingress.

Configuration
   Slot NCH of the line stream carries 8-byte request packets in and response
   packets out. config_port executes the requests against the register map,
   which holds the channel modes, status, alarms and counters. The
   per-channel error counters live in a 256x32 SRAM.


Channel count and line frame
============================

A line frame lasts 125 us and holds 77.76 MHz x 125 us = 9,720 words. It is
divided into SLOTS = NCH + 1 word-interleaved slots, so frame word w belongs to
slot w mod SLOTS and is word floor(w / SLOTS) of that slot's container. A
container has L = floor(9720 / SLOTS) words and the words left over at the end
of the frame are idle. At the built NCH = 48:

::

   9,720 = 49 x 198 + 18

Each container therefore has 198 words, two of overhead and 196 of payload, so
P = 2 x 196 = 392 payload bytes, and the frame ends with 18 idle words. Slots 0
to 47 carry channels 0 to 47 and slot 48 is the configuration channel. Its
payload has room for floor(392 / 8) = 49 packets of 8 bytes, of which 37 are
used (see the packet limit below).

At the planned NCH = 63 the same sums give 9,720 = 64 x 151 + 56: 151 words,
P = 298 bytes, 56 idle words and floor(298 / 8) = 37 packets.

A container can carry up to 64 client bytes per frame (512 kB/s), so the line
never limits a channel. The tributary bus is the tighter limit. At one byte
slot per trib_clk cycle and SLOTS slots per round, a channel gets
19.44 MB/s / 49 = 396.7 kB/s, or 49.6 slots per line frame, at NCH = 48
(303.75 kB/s and 37.97 slots at NCH = 63). VC-12 needs 140
bytes per 500 us, which is 280 kB/s or 35 bytes per frame, and E1 (256 kB/s)
and T1 (200 kB/s) need less. The bus carries VC-12 at full rate as long as
19.44 MB/s / (NCH + 1) is at least 280 kB/s, which holds up to NCH = 68.

The plan took NCH = 63, to be confirmed against the first synthesis. At 63
channels the netlist placed at 68,606 cells, and at 48 at about 64,000 before
scan stitching, the nearest to the estimate within the range below, so the
chip is built at NCH = 48 (run record "Channel count from the first
synthesis"). The requirements accept 48 to 84 channels. These memories hold 64 channels (six
channel bits in every address), so the usable range is 48 to 64. At the ends
of the range the frame works out as follows.

=====  =====  ===  ==========  ===  =================
NCH    SLOTS  L    Idle words  P    Packets per frame
=====  =====  ===  ==========  ===  =================
48     49     198  18          392  37
63     64     151  56          298  37
64     65     149  35          294  36
=====  =====  ===  ==========  ===  =================

The packet count per frame is floor(P / 8) but never more than 37. The
per-channel logic is about 250 cells, so NCH moves the cell count more than
anything else. If the first synthesis asks for more than 64 channels, the planned
size is corrected instead, and the design is neither padded nor cut.


Containers
==========

A container is the L words of one slot in one frame. Word 0 carries Cn in its
high byte and the frame phase in its low byte. Word 1 carries a CRC-8 over the
slot number and word 0, and a reserved zero byte. Words 2 to L - 1 carry the P
payload bytes, high byte first. The interface specification gives the exact
layout, the CRC and the correction rules.

Cn data bytes are spread evenly over the P payload bytes by an accumulator
that both ends run. It starts at 0 on word 0 of every container, adds Cn for
each payload byte, and marks a data byte whenever it reaches P (then subtracts
P). The other payload bytes are stuff (0x00). Because the accumulator restarts
on every container, a disturbance can never shift it for longer than one
container.

Cn is at most 64 and at most the fill at the sample, so the positioner never
reads a byte that has not been written. A received Cn above 64 is treated as
an uncorrectable overhead. The CRC starts from 0xFF, so an all-zero overhead
never passes the check, and the receiver rejects one before it tries any
correction, because on slots 37 and 38 (and on slot 61 when NCH is 61 or
more) it lies one bit away from a valid overhead. A single-bit error in word 0
or the CRC byte is corrected from the syndrome, because a T1 channel that
alternates Cn 24 and 25 would otherwise lose a byte on every bit error.


Justification filter and phase
==============================

For channel c the sweep samples the ingress write pointer, read pointer and
bytes since the last mark (bsm). Pointers are 7 bits wide with a wrap bit, so
the fill is wr_ptr - rd_ptr modulo 128 and lies between 0 and 64. The filter
keeps two values per channel in justification_state. I is a signed 16-bit
integrator in bytes with 8 fraction bits (range plus or minus 128 bytes). R is
an 8-bit fraction residue. Each frame the engine computes:

.. code-block:: text

   err    = fill - 40
   J      = saturate(I + 256 * err)                 8.8 fixed point
   sum    = 256 * nominal + 64 * err + floor(J / 16) + R
   Cn     = floor(sum / 256)
   if 0 <= Cn <= min(fill, 64):  I = J, R = sum mod 256
   else:                         Cn = 0 or min(fill, 64), I unchanged, R = 0

The nominal Cn is 32 for E1, 25 for T1 and 35 for VC-12, and an off channel
always sends Cn 0. The proportional gain is a quarter of a byte per frame for
each byte of fill error and the integral gain a sixteenth. In the continuous
approximation this is a second-order loop with a natural frequency of a
quarter radian per frame and a damping of 0.5, so the fill settles around the
set point of 40 in about ten frames (plan estimate). The set point sits above
the largest nominal count (35 for VC-12) because Cn can never exceed the fill
at the sample. With a set point of 32 a VC-12 channel would live on that clamp
and its filter would do nothing. A clamped frame leaves I where it was, so
the integrator does not wind up while a store fills after a start or a
flush. A flush, a mode change and mode 0 clear both I and R. Carrying the
fraction R from frame to frame gives first-order noise shaping, so a rate
between two integers comes out as an even mix of the two counts. The
testbench does not predict Cn. It checks every container against the rules
and the byte stream end to end.

The frame phase is the 1-based index, among the container's data bytes, of
the first byte that starts a client frame, or 0 if none of them does. The
engine computes it from the same sample. The last marked byte sits bsm + 1
bytes behind the write pointer, which is fill - 1 - bsm bytes after the read
pointer. Client frames repeat every flen bytes (32 for E1, 25 for T1, 140 for
VC-12), so the first start at or after the read pointer is at offset
(fill - 1 - bsm) mod flen, with a non-negative modulus. The phase is that
offset plus one when it is at most Cn and the channel has seen a mark, and 0
otherwise. For example an E1 channel with fill 40 and bsm 5 has its last mark
at offset 34 and the one before at offset 2, so the phase is 3.


Pacing rule
===========

The pacer steps through slots 1 to NCH in the order trib_tx sends them and
writes one entry per channel slot into the 16-entry egress FIFO, with valid 0
when the slot carries no byte. It pushes whenever the FIFO has room, so it
runs at the tributary slot rate and, with only 16 entries, can never get a
whole round ahead of trib_tx.

At each visit a channel that is running adds a step to a 16-bit phase
accumulator and sends a byte when the accumulator overflows, so a step of
65536 is one byte per round. One round is SLOTS / 2430 of a line frame, so a
count of Cn bytes per frame is Cn x 65536 x SLOTS / 2430 per round. The scale
is rounded to an integer, 1,322 per unit of Cn at NCH = 48 (1,726 at
NCH = 63). With received_cn the deframer's count for the channel:

.. code-block:: text

   target = scale * min(received_cn, 64)
   S      = S + target - floor(S / 32)            S = 32 E, E the rate estimate
   step   = floor(S / 32) + 128 * (fill - 32),    clamped to 0 .. 65536
   Acc    = Acc + step
   if Acc >= 65536:  send a byte, Acc = Acc - 65536

The step uses the estimate from the channel's previous visit. While a channel
is not running, S is set to 32 x target at every visit, so the channel starts
at the received rate. The estimate moves 1/32 of the way to the received
count at each visit, a time constant of 32 rounds (81 us, 0.65 frame at
NCH = 48). The fill term adds 128 units a round for each byte of fill error,
about a tenth of a byte per frame at NCH = 48, so a fill offset decays over
512 rounds (1.3 ms). A far end that sends Cn 0 for a few frames thus brings
the estimate to almost zero within about two frames, and the step then comes
from the fill term alone, for example 1,024 (0.78 bytes per frame) at a fill
of 40 and 0 at a fill of 32 or below. The pacer slows down with the line
instead of draining the store. The clamp keeps a channel to one byte per
round, which at NCH = 48 is 49.6 bytes per frame (37.97 at NCH = 63) against
the 35 that VC-12 needs.

A channel is running once its egress fill has reached the set point of 32
after a restart. A restart is a mode change, a tributary reset, an egress
overflow or an egress underrun. Until then the pacer sends no byte for it. A
byte that is due when the fill is 0 is an underrun (see Overflow and
underrun).

The pacer also rebuilds the client frame marks, from the starts that the
deframer finds as it writes the egress store. A valid received phase names
the store address of a start among the container's data bytes, and from
every start the deframer counts flen bytes to the next. Each written byte
that a phase names or the count reaches is queued as a start, so a channel's
queue holds the starts of the bytes in its store, at most three (T1). The
pacer asserts tout_sync on a byte when it is the first queued start. A valid
phase restarts the count at its byte, so the marks resynchronize within one
container if the count ever disagrees. The queue is kept across a tributary
reset, a line gap and a mode change, so the bytes already in the store keep
their marks. A line gap or a mode change drops the count, and the marks of
later bytes start again from the next valid phase. An egress overflow clears
the queue as well.


Units and pipeline
==================

Every unit is one Verilog module in its own file. SRAMs, clock gates, clock
muxes, the forwarded clock and synchronizers sit behind wrappers
(sram_2p_512x32, sram_1p_64x64, sram_1p_256x32, clock_gate, clock_mux,
clock_forward, synchronizer, reset_synchronizer). The chip top lodestar holds
the pads and the scan port muxes, and lodestar_core holds everything else.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Module
     - Clock
     - Job
   * - trib_rx
     - trib_clk
     - registers the tributary bus, counts slots from the first sync slot and
       pushes {mark, channel, byte} for every valid slot
   * - framer_monitor
     - core_clk
     - read-modify-write of the channel's framer_state word per byte, framing
       and CRC events, loss alarm
   * - store_writer
     - core_clk
     - writes the byte into the ingress store at wr_ptr, keeps bsm and the
       mark flag, detects ingress overflow
   * - justification
     - core_clk
     - the per-frame sweep, the filter, the phase and the overhead words,
       channel mode changes and flushes
   * - positioner
     - core_clk
     - frame word sequence, the data-byte rule, store reads and the words
       pushed into the line transmit FIFO
   * - line_tx
     - lrx_clk
     - start condition, one word per clock on ltx_data, underrun detection
   * - line_rx
     - lrx_clk
     - registers lrx_data and lrx_sof and pushes every word
   * - deframer
     - core_clk
     - alignment flywheel, overhead check and correction, egress store writes,
       frame starts, slot NCH to config_port
   * - pacer
     - core_clk
     - per-slot rate decision, store reads, frame marks, egress underrun
   * - trib_tx
     - trib_clk
     - its own slot counter, drives tout from the head entry of its FIFO
   * - config_port
     - core_clk
     - packet check, register access, response queue, soft reset pulses
   * - error_counters
     - core_clk
     - four 32-bit saturating counters per channel in error_counter_store
   * - state_init
     - core_clk
     - zero pass over the four state SRAMs after reset and after MBIST
   * - jtag_tap
     - tck
     - IEEE 1149.1 TAP with BYPASS, IDCODE, MBIST_CONTROL and MBIST_STATUS
   * - mbist, mbist_engine
     - core_clk
     - BIST sequencer and one March C- engine beside each SRAM

Four asynchronous FIFOs with Gray-coded pointers carry every data crossing.
Each is built from flip-flops and leaves reset only when both of its sides
have.

===============  =====  =====  =================  ===================
Instance         Width  Depth  Write side         Read side
===============  =====  =====  =================  ===================
ingress_fifo     15     16     trib_rx            framer_monitor and
                                                  store_writer
egress_fifo      17     16     pacer              trib_tx
line_tx_fifo     17     64     positioner         line_tx
line_rx_fifo     17     16     line_rx            deframer
===============  =====  =====  =================  ===================

State that is touched on every word lives in flip-flop arrays with one gated
row per channel. That covers the ingress wr_ptr and rd_ptr, acc, Cn and bsm,
the egress wr_ptr, rd_ptr, acc, received Cn, frame start count, named
start and three-entry start queue, the mode, the alarms and the pending
error flags, about 115 flip-flops and 250 cells per channel (estimate). Slow state sits in the three 64x64 SRAMs (framing state,
filter integrators, pacer rate and accumulator), one word per channel. Zero is
the start state of every state word.

Justification sweep
-------------------

The sweep starts when the positioner begins a frame and settles one channel
every two cycles, 96 cycles for the 48 channels (126 at NCH = 63). For channel c the cycles are:

======  ==============================================================
Cycle   Step
======  ==============================================================
2c      read the channel's justification_state word
2c+1    capture DOUT at the SRAM pin
2c+2    sample wr_ptr, rd_ptr, bsm and the mark flag
2c+5    write the state word back
2c+7    hand word 0 and word 1 to the positioner
======  ==============================================================

Reads fall on even cycles and writes on odd cycles, so the single-port SRAM
is never asked for both in one cycle. From the pointer sample to the overhead
takes 5 of the 9 cycles that the requirements allow, so the count always rides
in the frame whose sample produced it. The configuration slot's overhead comes
from config_port at the end of the sweep.

Positioner and deframer load
----------------------------

The core gives 116.64 MHz x 125 us = 14,580 cycles per line frame. The
positioner writes word 0 of every slot at one word per two cycles (128 cycles)
while the sweep runs, then word 1 of every slot at one per cycle (64 cycles),
then 64 x 149 = 9,536 payload words and 56 idle words at one per cycle. That
is 9,784 cycles, 67% of the frame. Per payload word it runs two accumulate and
compare steps and writes back acc and rd_ptr in one cycle. Consecutive frame
words belong to different slots, so a channel's row is touched only once every
SLOTS words and the update needs no forwarding. The deframer takes at most one
word per cycle and the line brings 9,720 per frame, again 67%. Ingress and
egress each move at most one byte per six core cycles, and the framer monitor
accepts a byte every three cycles or better.

Transmit FIFO budget
--------------------

The line drains the transmit FIFO at 77.76 / 116.64 = 2/3 of a word per core
cycle. During the sweep the positioner can only write word 0 of each slot as
the justification hands it over, one every two cycles from cycle 7 to cycle
133. Over those first 134 cycles 64 words go in and about 89 come out, so the
FIFO falls by about 25 words. The Gray pointer crossing makes each side see
the other up to about 4 words late. The positioner therefore starts a sweep
only when its side sees at least 40 words, which leaves
40 - 4 - 25 - 4 = 7 words of margin before the line side could see the FIFO
empty. Between sweeps the positioner writes at one word per cycle and the
FIFO sits close to full, so in normal operation the condition is already met
when a frame ends. A 32-word FIFO, starting at most 31 words full, had no
margin left, which is why the FIFO holds 64 words.

After a reset or an underrun the FIFO is empty, so the first sweep starts
without the 40-word condition and the line side waits until it holds at least
48 words with a word 0 at its head. At one word per two cycles the FIFO
reaches 48 words at about cycle 100 of that sweep. The line side then starts,
and the last 16 word-0 writes lose at most 32 x (2/3 - 1/2) = 5 words before
the FIFO starts to climb. The first frame after a restart keeps more than 40
words in hand, which is more margin than a steady-state sweep has.


Memories
========

=====================  ==============  ================================  ============================
Instance               Wrapper         Macro                             Ports in use
=====================  ==============  ================================  ============================
ingress_store_even     sram_2p_512x32  RM_IHPSG13_2P_512x32_c2_bm_bist   A store_writer, B positioner
ingress_store_odd      sram_2p_512x32  RM_IHPSG13_2P_512x32_c2_bm_bist   A store_writer, B positioner
egress_store_even      sram_2p_512x32  RM_IHPSG13_2P_512x32_c2_bm_bist   A deframer, B pacer
egress_store_odd       sram_2p_512x32  RM_IHPSG13_2P_512x32_c2_bm_bist   A deframer, B pacer
framer_state           sram_1p_64x64   RM_IHPSG13_1P_64x64_c2_bm_bist    framer_monitor
justification_state    sram_1p_64x64   RM_IHPSG13_1P_64x64_c2_bm_bist    justification
pacing_state           sram_1p_64x64   RM_IHPSG13_1P_64x64_c2_bm_bist    pacer
error_counter_store    sram_1p_256x32  RM_IHPSG13_1P_256x32_c2_bm_bist   error_counters
=====================  ==============  ================================  ============================

The macro sits inside its wrapper as instance memory (for example
ingress_store_even/memory). Every port runs on core_clk, and A_DLY and B_DLY
are tied to 1.

A store gives each channel 64 bytes. Byte p (0 to 63) of channel c is in the
even SRAM when p[0] is 0 and in the odd one when it is 1, at word
{c[5:0], p[5:3]} and in lane p[2:1], with lane 0 in bits 7:0. Writes use the
byte mask. For example byte 13 of channel 5 is in the odd SRAM, word 41, bits
23:16. Two consecutive bytes are always in different SRAMs, so the positioner
can read, and the deframer write, two bytes per cycle.

The macros have no collision logic. When the write port and the read port of
a store address the same word in one cycle, the writer holds its write for one
cycle. The reader never needs the byte being written, because Cn never exceeds
the fill at the sample, so the hold costs a cycle and changes no data. The
single-port memories are read and written in alternate cycles by their one
owner, and the owner does nothing but the zero writes while the
initialization pass runs.

Read path
---------

At the slow corner the two-port macro's clock-to-output is about 6.62 ns of
the 8.573 ns period, and the single-port macros' about 5.15 ns (slow Liberty,
typical clock slew, the load of one flip-flop). After the 0.26 ns setup
uncertainty and a 5% derate on the read delay, about 1.4 ns remain, and the
capture flip-flop's setup and the clock skew bring that to about 1.0 ns. So
every DOUT bit goes straight into a flip-flop at the pin with no logic in
front of it. The inputs are the other side of the problem. The two-port
macro's address setup is negative (-0.81 ns) and its hold is 0.92 ns for the
address and 1.00 ns for data and mask, so a flip-flop next to the pin misses
hold by about 0.6 ns at slow and 0.2 ns at fast. We clock the SRAMs a little
earlier than the flip-flops around them, which also helps the read path, and
fix the rest with delay cells. The size estimate allows about 1,000 hold cells
for this.


Clocking
========

The four clock pins are mutually asynchronous and every crossing goes
through a synchronizer wrapper or one of the four FIFOs.

=========  =====================================  ==========  ==============================================
Clock      Source                                 Period      Drives
=========  =====================================  ==========  ==============================================
core_clk   pin core_clk, north                    8.573 ns    all mapping logic, SRAMs, MBIST
lrx_clk    pin lrx_clk, east, from the framer     12.860 ns   line_rx, line_tx, line side of the line FIFOs
ltx_clk    pin ltx_clk, south, generated          12.860 ns   forwarded copy of lrx_clk, inverted
trib_clk   pin trib_clk, north                    51.440 ns   trib_rx, trib_tx, tributary side of the FIFOs
tck        pin tck, north                         40 ns       jtag_tap
=========  =====================================  ==========  ==============================================

The core clock is six times the 19.44 MHz SDH reference. The constraints
have one mode a file.

=======  ==================================  ==============================================
Mode     Case                                Clocks
=======  ==================================  ==============================================
func     test_mode 0, scan_en 0, BIST off    all five clocks above
shift    test_mode 1, scan_en 1              core_clk at 40 ns (25 MHz) on every tree
capture  test_mode 1, scan_en free           as shift
mbist    test_mode 0, BIST running           core_clk at 8.573 ns and tck
=======  ==================================  ==============================================

In test_mode a clock mux (wrapper clock_mux, a sg13g2_mux2_2) puts core_clk
on the lrx_clk, trib_clk and tck trees, so the whole chip shifts and captures
on one clock. The reset synchronizers pass rst_n straight through in
test_mode.

Forwarded line clock
--------------------

The framer sends lrx_clk with the receive data and samples ltx_data and
ltx_sof on the rising edge of ltx_clk. We forward lrx_clk inverted (wrapper
clock_forward, a sg13g2_inv_4) and launch ltx_data on the rising edge of
lrx_clk. The capture edge at the framer then comes half a period, 6.43 ns,
after the launch edge, which puts it in the middle of the data eye.

With a same-edge forward the data and clock reach the pins through the same
kind of pad within a few tens of picoseconds of each other at the fast
corner, against the framer's hold requirement of 0.5 ns, so hold failed. With
the inverted clock the setup check allows the data to lag the clock at the
pins by 6.43 - 5.1 = 1.33 ns, and the hold check has 6.43 - 0.5 = 5.93 ns.
Data and clock pass through the same 30 mA pad type, so the lag is the launch
flip-flop's clock-to-output less the inverter delay, a few hundred
picoseconds (estimate). The sign-off timing runs at slow and fast give the
real figures.

The output pads drive 5 pF of board load. That is above their Liberty
max_capacitance (2.095 pF for sg13g2_IOPadOut16mA and 2.63 pF for
sg13g2_IOPadOut30mA at slow) but inside their delay tables, which reach 15 pF,
so the outside pins are listed in the sign-off configuration as macro pins
and their delay is taken from the tables. At 5 pF an output pad takes about
3.4 ns at slow.


Resets
======

rst_n is asynchronous. Each clock domain (core, lrx_clk, trib_clk, tck) has a
reset_synchronizer that asserts at once and releases after two edges of its
own clock. The reset nets are:

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Net
     - Made from
     - Resets
   * - core_rst_n
     - rst_n and not the MBIST hold, on core_clk
     - all mapping logic in the core domain
   * - mbist_rst_n
     - rst_n, on core_clk
     - mbist, state_init
   * - line_rst_n
     - rst_n, not the MBIST hold and not LINE_RESET, on lrx_clk
     - line_rx, line_tx
   * - line_core_rst_n
     - the same, on core_clk
     - core side of both line FIFOs, deframer and positioner restart
   * - trib_rst_n
     - rst_n, not the MBIST hold and not TRIB_RESET, on trib_clk
     - trib_rx, trib_tx
   * - trib_core_rst_n
     - the same, on core_clk
     - core side of both tributary FIFOs, pacer restart
   * - tck_rst_n
     - rst_n, on tck
     - jtag_tap

The core domain is never reset alone. rst_n resets all four domains, and the
MBIST hold resets the core, line and tributary domains together and leaves
the TAP and the BIST sequencer running. After the core reset releases, the
initialization pass writes zero to every word of framer_state,
justification_state, pacing_state and error_counter_store, one address a
cycle for 256 cycles after four cycles at address 0. The 256x32 counter store
needs all 256 addresses, and the 64-word memories see each of their words
written four times. Until it ends, the core pops and
drops every tributary byte and every line word that arrives, and STATUS bit
INIT_DONE is 0. The same pass follows every MBIST run. After rst_n every
register holds its reset value, so all channels are off.

A line reset alone (the LINE_RESET soft reset) resets line_rx, line_tx and
the core sides of both line FIFOs. The deframer goes to hunt. It discards
every word, slot NCH included, until the next lrx_sof, and takes that word as
word 0 at once, without waiting for the flywheel. The positioner abandons its
frame, starts again at frame word 0 without the 40-word condition, and the
line side waits for 48 words with a word 0 at the head. Store pointers, Cn,
filter state and the queued frame starts are kept, so the channels carry on
once the line is back.

A tributary reset alone (TRIB_RESET) resets trib_rx, trib_tx and the core
sides of both tributary FIFOs. trib_rx accepts no byte until it has seen a
sync slot. trib_tx starts its slot count at slot 0, and the pacer starts its
slot sequence at slot 0 with every channel waiting for its egress fill to
reach the set point again. Bytes that were in the two FIFOs are lost.

A tck reset alone (five rising edges of tck with TMS at 1) puts the TAP in
Test-Logic-Reset with IDCODE selected. Nothing else in the chip changes, and
an MBIST run in progress carries on.

The soft resets are pulses of exactly 256 core cycles from config_port, ORed
into the domain's reset synchronizer input, so the domain asserts its reset
at once and releases on its own clock. A pulse starts only after the
response to the CONTROL write has left the chip, so a line reset sent over
the line can never cut off the line for good. No port accepts a transfer
while the logic behind it is in reset. The interface specification states,
port by port, what happens to a transfer offered in the first cycle after
each reset ends.


Overflow and underrun
=====================

Ingress cannot underrun, because Cn never exceeds the fill at the sample.
Either store can overflow if the client runs faster than its container or
the far end sends more than the pacer takes. The rule is the same in both
directions. The first byte that would take the fill above 64 is an overflow.
It raises the channel's alarm, adds one to ERROR_COUNT[c][3], and it and
every later byte of that channel are dropped until the reader has emptied the
store by setting rd_ptr to wr_ptr. In ingress the justification sweep does
this at the channel's next container boundary and clears the mark flag, and
the store writer takes the channel's next byte. Reading starts again once a
sample finds a fill of 20, and until then the channel sends Cn 0. The frame
phase is worked out again from the new pointers and the next mark. In egress
the pacer empties the store at its next visit to the channel, and the
deframer writes again from the first data byte of the channel's next
container whose word 0 it finishes after that. The pacer sends no byte until
the fill reaches 32.

An egress underrun is a byte that the pacer owes when the fill is 0. It
raises the same alarm bit, adds one to the same counter and stops the channel
until the fill reaches 32 again.

A line transmit underrun is an empty FIFO while line_tx is running. line_tx
sends zeros, counts the event in TX_UNDERRUNS, discards words up to the next
word 0 and waits for 48 words again. The positioner restarts at frame word 0
without the 40-word condition, because a positioner waiting for 40 words in
front of an empty FIFO would never start again.


Test
====

The design has full scan with 8 chains. Every flip-flop is a scan flop
(13,033 planned; the built placement of the fourth flow trial has 13,012, and
its chains hold 1,626 or 1,627 each, as flow/lodestar/scan.tcl writes them). In
test_mode the chip top takes scan_in[7:0] from tin_data[7:0] and drives
tout_data[7:0] from scan_out[7:0] through scan_out_mux cells, so the chains
need no extra pads. At the 25 MHz shift clock a full load takes 1,627
cycles, about 65 us.

The chains are stitched by the flow after global placement, in the order of
the placed flops. Because the timer also checks the scan data pins in
functional mode, a chain only steps between clocks that the constraints
bound against each other:

* each chain starts and ends with about 21 trib_clk flip-flops, which meet
  the tin_data and tout_data budgets,
* the lrx_clk flip-flops and the tck flip-flops form one segment each,
  placed between core_clk flip-flops,
* the TDO stage of the TAP, the one falling-edge flip-flop, has a lockup
  latch (sg13g2_dllrq_1, open while the tck tree is low) in front of it,
* the first stage of every synchronizer is followed by its own second stage.

In test mode the clock muxes put core_clk on every tree, so no other lockup
latch is needed. The flow writes the order to build/lodestar/scan_chains.txt,
and a scan shift simulation through every chain runs on the final netlist.

Clock gates are sg13g2_slgcp_1 cells behind the clock_gate wrapper, with the
scan enable on SCE. There is one gate per per-channel row, plus one per unit
for justification and mbist, so idle channels do not clock.

Memory BIST runs March C- on every port of every macro through the BIST
ports, with one mbist_engine beside each SRAM and one mbist sequencer. A run is
started through the TAP (instruction MBIST_CONTROL) and read back through it
(MBIST_STATUS). The sequencer first holds the mapping logic in reset, then
raises BIST_EN four cycles later, runs all engines together, drops BIST_EN,
and four cycles later releases the mapping logic and starts the
initialization pass. Functional MEN is therefore low for more than a cycle on
either side of every BIST_EN edge, as the macros require. The longest engine,
on a 512-word two-port macro, needs about 10,000 core cycles, so a run takes
about 90 us (estimate). The mbist run of the testbench starts BIST in
mid-traffic and is run on the RTL and on the final netlist.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no TRST
pin, so rst_n and the TMS reset sequence reset it.


Floorplan
=========

The chip is one flat level. About 32,000 cells and 8 macros route well flat,
and a hierarchy would only add abstracts, a flat-timing merge and a split of
the IR-drop budget between levels.

Core and die size
-----------------

The core is square and sized for 52% utilization of the cells and macros over
the core area less the keep-out. The plan estimate is 0.77 mm2 of cells and
0.80 mm2 of macros (4 x 685.5 x 219.8 um plus 3 x 784.5 x 64.4 um plus
416.6 x 118.8 um). The keep-out takes a fifth of the core width squared, 4% of
the core, so:

::

   0.96 s^2 = (0.77 + 0.80) mm2 / 0.52 = 3.02 mm2, so s = 1,775 um

These are plan estimates. The first synthesis gives the measured cell area,
and the core side is then set from it.

The north side carries the most pads, 23 of them at 80 um. With a 180 um
corner cell and 140 um for the bond pad and seal ring offset at each end, the
pad ring needs a die of 23 x 80 + 2 x (180 + 140) = 2,480 um. The core plus
its ring channel must also fit inside the pad ring, which starts 320 um in
from the die edge. With the 60 um ring channel of the flow settings that is
1,775 + 2 x 60 + 2 x 320 = 2,535 um, so at the plan estimate the core, not the
pad row, sets the die. The die is the larger of the two figures. Any space
beyond what the core needs goes between the core ring and the pads, and the
core stays at 52%.

RTL freeze and outline
----------------------

The RTL is frozen at commit d435bf0. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and the commit
gives it. The synthesis of that RTL has 1,175,766 um2 of cells and the
macros take 803,556 um2, so the floorplan stage set the outline below. The
core, not the pad row, sets the die. The outline stays fixed through later
RTL changes, and the floorplan stage stops on any other die.

=========  =====================  ==========================
Outline    Lower left (um)        Size (um)
=========  =====================  ==========================
Die        (0, 0)                 2,753 x 2,753 (7.579 mm2)
Core       (381.12, 381.78)       1,991.52 x 1,992.06
=========  =====================  ==========================

Rows
----

The macros are placed in R0 or MX only. Their pins are on Metal2 along one
long edge, Metal1 to Metal4 are blocked over them and TopMetal1 belongs to the
grid, so no signal can cross a macro from north to south. The memories
therefore stand in horizontal rows with their pins facing a logic corridor,
and every row leaves gaps of at least 100 um for vertical traffic. Signals
cross a row east to west on Metal5. Halos are 10 um.

=====================  ===========  ==============================================================
Band, from the south   Height (um)  Contents
=====================  ===========  ==============================================================
south band             100          line_tx FIFO and the ltx output registers, beside the south pads
ingress store row      220          ingress_store_even and ingress_store_odd, MX (pins up)
ingress corridor       260          framer_monitor, store_writer, justification, positioner and the
                                    ingress arrays, with the tin pads to the west
state row              64           justification_state and framer_state, R0 (pins down)
state row              119          pacing_state and error_counter_store, MX (pins up), back to back
                                    with the row below
egress corridor        220          line_rx FIFO, deframer, pacer, error_counters and the egress
                                    arrays, with the lrx pads to the east
egress store row       220          egress_store_even and egress_store_odd, R0 (pins down)
north band             about 500    config_port, trib_tx and the tout registers, TAP, MBIST
                                    sequencer, clock muxes, reset synchronizers
=====================  ===========  ==============================================================

With the halos the stack up to the top of the egress store row is about
1,270 um, below the keep-out, which starts at 1,775 - 355 = 1,420 um. The
widest row, the two 64x64 macros side by side, is 1,569 um plus a 100 um gap,
which fits the 1,775 um core. The north band spans the full core width up to
1,420 um and only the part west of the keep-out above that. These heights are a first cut, and the first
placement sets each corridor from its synthesized area at about 60% density.

The keep-out is the northeast square of the core, 355 um on a side in this
plan and 400.68 um in the built floorplan, whose core is 1,991.52 um wide
(flow/lodestar/floorplan.tcl scales it with the core), for the fab's
process monitor. It holds no cells, no rows and no metal below
TopMetal2.

Pads
----

There are 75 pads: 65 signals, four core VDD and four core VSS pads (one pair
per side, near the middle), and one IOVDD and IOVSS pair on the north side.
Inputs use sg13g2_IOPadIn, the north outputs sg13g2_IOPadOut16mA and the line
transmit outputs sg13g2_IOPadOut30mA.

=====  =====  ==============================================================================
Side   Pads   Signals
=====  =====  ==============================================================================
North  23     tout_data[7:0], tout_sync, tout_valid, tdo, core_clk, trib_clk, rst_n,
              test_mode, scan_en, tck, tms, tdi, VDD, VSS, IOVDD, IOVSS
East   20     lrx_clk, lrx_sof, lrx_data[15:0], VDD, VSS
South  20     ltx_clk, ltx_sof, ltx_data[15:0], VDD, VSS
West   12     tin_data[7:0], tin_sync, tin_valid, VDD, VSS
=====  =====  ==============================================================================

The exact order along each side is in the integration notes.


Power grid
==========

The core ring uses TopMetal1 on the east and west sides and TopMetal2 on the
north and south, outside the core, and joins the eight core supply pads. Its
VSS and VDD lines are 10 um wide and 5.0 um apart, the space that the kit's
rule TM2.bR asks beside a TopMetal2 line wider than 5.0 um over a run of
more than 50 um. Over
the core, TopMetal1 straps run vertically and TopMetal2 straps horizontally,
in VDD and VSS pairs. The TopMetal1 straps stop at the keep-out edge and the
TopMetal2 straps cross it. Metal5 straps run over each macro row to reach the
SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and elsewhere Metal5 is
left to signals. The standard-cell rails on Metal1 join TopMetal1 through via
stacks. Strap width and pitch are sized from the power of the workload run.

The requirements allow a static IR drop of 2% per rail at 1.25 times the peak
power, and the peak is the testbench's sustained workload. IR drop scales
with current, so the limit at the workload's own power is 2% / 1.25 = 1.6%,
which is 19 mV at 1.2 V. The chip is one level, so the whole budget belongs to
it. We expect the worst point in the middle of the core, which is farthest
from every pad, and just south of the keep-out, where no TopMetal1 strap
arrives from the north.

Current density is held under 70% of the technology LEF's DC limits at 1.25
times the workload's power, on every strap, via and pad connection. The
sign-off run reports each segment's current, and a script of our own compares
it with these figures and names the worst strap and via.

=========  ===================  =========
Layer      LEF DC limit         70%
=========  ===================  =========
Metal1     1 mA/um              0.7
Metal5     2 mA/um              1.4
TopVia1    1.4 (LEF cut units)  0.98
TopMetal1  15 mA/um             10.5
TopVia2    10 (LEF cut units)   7.0
TopMetal2  16 mA/um             11.2
=========  ===================  =========

The limits are the AVERAGE DCCURRENTDENSITY values of the kit's technology
LEF. Via1 to Via4 are limited to 0.4 in the same units (0.28 at 70%).

Known weaknesses
================

These remain in the frozen RTL and its flow. Each is listed with its
effect on a user of the chip.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Effect
   * - DROPPED_BYTES does not count bytes that trib_rx drops when its input
       FIFO is full. It counts the bytes popped while the state memories
       initialize, and trib_rx holds back its push while the FIFO is full.
     - A tributary bus that runs faster than the core drains it loses bytes
       that no register counts. The channel's store alarms still show it.
   * - The deframer holds three pending frame starts per channel, and a
       fourth start in one store window replaces the third.
     - That start is not marked on the tributary bus, and the channel
       realigns at the next valid phase. Only phases off the count bring a
       fourth start into a 64-byte store.
   * - The TAP has no boundary-scan register.
     - Board interconnect cannot be tested through JTAG.
   * - The twelve testbench runs take 95 to 185 s together.
     - Gate simulation and mutation testing are slower than the 40 s that
       sign-off advises.

