=====================================
Lodestar-MAP interface specification
=====================================

Lodestar-MAP has a tributary bus in on the west side, a tributary bus out on
the north side, a line stream in on the east side and a line stream out on the
south side. Registers are reached only through packets in the configuration
slot of the line stream. The JTAG port and the test pins are on the north
side. The values below are given at NCH = 48, the channel count of the chip
as built, unless a formula is shown.

==========  ===============================  ===================
Parameter   Definition                       Value at NCH = 48
==========  ===============================  ===================
NCH         number of channels (48 to 64)    48
SLOTS       NCH + 1                          49
L           floor(9720 / SLOTS)              198 words
P           2 x (L - 2)                      392 bytes
K           min(37, floor(P / 8))            37 packets
==========  ===============================  ===================

At NCH = 48, 9,720 / 49 is 198.37, and L is rounded down to 198. The 18 words
left over at the end of the frame are idle.

Channel modes are 0 (off), 1 (E1), 2 (T1) and 3 (VC-12).

======  ==========================  ==========
Mode    Client frame length (flen)  Nominal Cn
======  ==========================  ==========
E1      32 bytes                    32
T1      25 bytes                    25
VC-12   140 bytes                   35
======  ==========================  ==========


Top ports
=========

Inputs and outputs are referred to the rising edge of their clock at the
pins. An input delay of a to b ns means the signal changes between a and b ns
after the clock edge. An output delay of a to b ns means the receiver needs
the signal b ns before its capture edge (setup) and -a ns after it (hold). The
constraints drive every input from a sg13g2_buf_4 and load every output with
5 pF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 19 20 32

   * - Port
     - Dir
     - Side
     - Pad cell
     - Clock
     - Budget
   * - tout_data[7:0], tout_sync, tout_valid
     - out
     - north
     - sg13g2_IOPadOut16mA
     - launched on trib_clk rising
     - output delay -1.0 to 26 ns
   * - tdo
     - out
     - north
     - sg13g2_IOPadOut16mA
     - changes on tck falling
     - output delay -1.0 to 10 ns against tck rising (40 ns period)
   * - core_clk
     - in
     - north
     - sg13g2_IOPadIn
     - 116.64 MHz
     - period 8.573 ns
   * - trib_clk
     - in
     - north
     - sg13g2_IOPadIn
     - 19.44 MHz
     - period 51.440 ns
   * - rst_n
     - in
     - north
     - sg13g2_IOPadIn
     - asynchronous
     - see Reset behaviour at the ports
   * - test_mode, scan_en
     - in
     - north
     - sg13g2_IOPadIn
     - static in func, scan_en on the shift clock
     - held 0 in functional use
   * - tck
     - in
     - north
     - sg13g2_IOPadIn
     - up to 25 MHz
     - period 40 ns
   * - tms, tdi
     - in
     - north
     - sg13g2_IOPadIn
     - sampled on tck rising
     - as IEEE 1149.1
   * - lrx_clk
     - in
     - east
     - sg13g2_IOPadIn
     - 77.76 MHz from the framer
     - period 12.860 ns
   * - lrx_sof, lrx_data[15:0]
     - in
     - east
     - sg13g2_IOPadIn
     - sampled on lrx_clk rising
     - input delay 1.0 to 5.8 ns
   * - ltx_clk
     - out
     - south
     - sg13g2_IOPadOut30mA
     - lrx_clk inverted
     - reference for ltx_data
   * - ltx_sof, ltx_data[15:0]
     - out
     - south
     - sg13g2_IOPadOut30mA
     - launched on lrx_clk rising, sampled on ltx_clk rising
     - output delay -0.5 to 5.1 ns against ltx_clk
   * - tin_data[7:0], tin_sync, tin_valid
     - in
     - west
     - sg13g2_IOPadIn
     - sampled on trib_clk rising
     - input delay 1.0 to 24 ns

The supply pads are one sg13g2_IOPadVdd and one sg13g2_IOPadVss per side for
the core supply, and one sg13g2_IOPadIOVdd and one sg13g2_IOPadIOVss on the
north side for the pad ring. In test_mode, tin_data[7:0] are the scan inputs
and tout_data[7:0] the scan outputs. The pad order is in the integration
notes.


Tributary bus
=============

Both tributary buses carry rounds of SLOTS byte slots, one slot per trib_clk
cycle. Slot 0 is the sync slot, with sync 1 and valid 0. Slot k (1 to NCH)
belongs to channel k - 1. In a channel slot, valid 1 means the slot carries a
client byte, and sync 1 together with valid 1 marks the first byte of a client
frame. Data is ignored when valid is 0.

==========  ====  =====  ==============================
Slot        sync  valid  Meaning
==========  ====  =====  ==============================
0           1     0      start of a round
k >= 1      0     0      no byte for channel k - 1
k >= 1      0     1      client byte of channel k - 1
k >= 1      1     1      first byte of a client frame
==========  ====  =====  ==============================

The chip samples tin_data, tin_sync and tin_valid on the rising edge of
trib_clk. trib_rx takes every cycle with sync 1 and valid 0 as slot 0 and
counts the slots from there, wrapping after SLOTS slots if a sync slot is
missing. After a reset it accepts no byte until it has seen a sync slot.

tout_data, tout_sync and tout_valid are launched on the rising edge of
trib_clk, so a receiver samples them on the next rising edge. Slot 0 of every
round is sent with tout_sync 1, tout_valid 0 and tout_data 0. A channel slot
without a byte is sent as tout_valid 0, tout_sync 0, tout_data 0. A channel
carries at most one byte per round in each direction. In error-free operation
tout_sync is 1 on the bytes that were marked with tin_sync at the far end, and
on no others.


Client framing
==============

The framer monitor checks every channel according to its mode and never
changes a byte. Its rules below are exact, so a testbench can predict every
framing event, CRC event and loss alarm from the tributary byte stream alone.

Bit 7 (the MSB) of a bus byte is bit 1 in the numbering of ITU-T G.704 and
ITU-T G.707, the first bit on the line, and bit 0 is bit 8. A CRC is the
remainder of M(x) x^n divided by G(x). M(x) is the block taken bit 7 first,
byte by byte in bus order, with its first bit as the highest power. The
remainder starts from zero and is not inverted, and C1 is its most
significant bit (the coefficient of x^3 for CRC-4 and of x^5 for CRC-6).

=========  ===========================================  ===========  ==================
Mode       Frame                                        Marked byte  Check
=========  ===========================================  ===========  ==================
1 E1       32 bytes                                     TS0          CRC-4, x^4 + x + 1
2 T1 ESF   25 bytes, the F byte and timeslots 1 to 24   F byte       CRC-6, x^6 + x + 1
3 VC-12    140 bytes                                    V5           BIP-2
=========  ===========================================  ===========  ==================

Frame grid
----------

The monitor ignores a channel's bytes until the first marked byte after a
reset or a restart (the bytes still go to the store). A marked byte always
starts a frame (position 0). After the first mark, the byte after position
flen - 1 also starts a frame when it carries no mark, as a flywheel. A mark on
any other byte is a misplaced mark. It starts a new frame at that byte, and
neither the CRC or BIP block in progress nor the one just finished is
compared. Frame numbers below count frames on this grid.

E1
--

The FAS frame has TS0 bits 6 to 0 equal to 0011011, and bit 7 is the C bit.
The NFAS frame has TS0 bit 6 at 1, bit 7 carries the multiframe alignment
signal (MFAS) or an E bit, and bits 5 to 0 are not checked (ITU-T G.704,
section 2.3).

Frame alignment is found by a TS0 with the FAS pattern, taken as frame 0,
then a TS0 with bit 6 at 1, then a TS0 with the FAS pattern. If the second
TS0 fails but matches the FAS pattern, it is taken as a new frame 0. Any other
failure starts the search again at the next TS0. In frame, FAS and NFAS
frames alternate, and the third consecutive bad FAS word loses frame
alignment. While in frame, every TS0 that fails its check (the FAS pattern in
a FAS frame, bit 6 in an NFAS frame) raises a framing event, the third bad
FAS word included.

The multiframe has frames 0 to 15. The MFAS 001011 is bit 7 of the NFAS of
frames 1, 3, 5, 7, 9 and 11, oldest first, and frames 13 and 15 carry E bits.
While in frame, bit 7 of each NFAS word is shifted into a six-bit history.
The history is zero after a restart and is cleared at no other time, so it is
kept through a loss and a gain of frame alignment. In the hunt, the first
NFAS at which the history reads 001011 is taken as frame 11, and the
multiframe hunt ends with this candidate frame 11. The multiframe is found
when the history reads 001011 again at frame 11 of the next multiframe, and
otherwise the hunt starts again. Once found, a multiframe whose history at
frame 11 is not 001011 is bad, and the second consecutive bad one loses the
multiframe. A loss of frame alignment also loses the multiframe.

A sub-multiframe is frames 0 to 7 or 8 to 15 (256 bytes). Its CRC-4 covers all
2,048 bits, with bit 7 of TS0 in its frames 0, 2, 4 and 6 taken as zero. C1
to C4 are bit 7 of TS0 in frames 0, 2, 4 and 6 of the next sub-multiframe,
and they are compared at the TS0 of frame 6 (or 14). A mismatch raises one
CRC event when the multiframe is found at that moment and the block compared
was taken in full, from its first byte, after the multiframe hunt had ended,
with no misplaced mark since its first byte, that byte included. When the
third bad FAS word falls on frame 6 or 14, that frame's compare is made
before the loss of alignment.

The loss alarm is high unless the channel is both in frame and in
multiframe.

T1 ESF
------

The F bit is bit 0 of the F byte. Bits 7 to 1 of the F byte are not checked
and are not in the CRC. Frames of the superframe are numbered 1 to 24. The
FPS 001011 is the F bit of frames 4, 8, 12, 16, 20 and 24, C1 to C6 are the F
bits of frames 2, 6, 10, 14, 18 and 22, and the F bits of the odd frames (the
data link) are not checked (ITU-T G.704, section 2.1).

Every frame's F bit is shifted into a 20-frame history, which is zero after
a restart and is cleared at no other time, a loss of alignment included. In
the hunt, a frame whose F bit and the F bits of the frames 4, 8, 12, 16 and
20 before it read 001011 (oldest first) is taken as frame 24, and the hunt
ends with the candidate frame 24. Alignment is found when all six FPS bits
of the next superframe are right. Otherwise the hunt resumes at the frame
after that superframe's frame 24, which is not itself taken as a candidate.
In frame, a superframe with one or more wrong FPS bits is one bad FPS word,
judged at frame 24, and the third consecutive bad word loses alignment. The
hunt then resumes at the next frame. Every bad FPS word while in frame
raises a framing event, the third included.

CRC-6 covers a superframe as 24 frames of 193 bits, each a 1 in place of the
F bit followed by the 24 timeslot bytes. It is compared with C1 to C6 of the
next superframe at the F byte of frame 22. A mismatch raises one CRC event
when the channel is in frame at that moment and the superframe compared was
taken in full after the hunt had ended, with no misplaced mark since its
first byte, that byte included.

The loss alarm is high unless the channel is in frame.

VC-12
-----

BIP-2 is V5 bits 7 and 6 (ITU-T G.707, VC-12 path overhead). Bit 7 makes the
parity of bits 7, 5, 3 and 1 of all 140 bytes of the previous multiframe, its
V5 included, even, and bit 6 does the same for bits 6, 4, 2 and 0.

At each frame start after the first mark, the mark is in place when it is on
the byte after position 139, and out of place when that byte has no mark or a
mark comes elsewhere. The channel is in frame after two consecutive marks in
place, and the third consecutive mark out of place loses alignment. At each
frame start at which the channel was in frame before that byte, V5 bits 7
and 6 are compared with the parity of the block since the previous frame
start. The V5 that loses alignment (the third out of place) is therefore
compared, and the V5 that regains it (the second in place) is not. No
compare is made at the first mark or at a misplaced mark, and the block that
starts at a misplaced mark is compared at the next frame start when the
channel is still in frame. A mismatch in either bit raises one CRC event.
VC-12 raises no framing events.

The loss alarm is high unless the channel is in frame.

Common rules
------------

A channel in mode 0 is not checked, raises no events and has its loss alarm
low, and its framer_state word is written as zero. A restart of a channel (a
mode change) takes place when the new mode takes effect at the channel's
container boundary, not at the register write (see Requests that meet). It
sets the loss alarm at once, and the channel's next byte is processed from a
fresh state, waiting for a mark with every alignment hunting. The same
happens to a channel whose mode has changed since its state word was
written. The loss alarm changes only at a restart or when one of the
channel's bytes is written back. It is high from reset, and gated low while
the mode is 0. A byte raises at most one framing event and one CRC event.
During the initialization pass the monitor takes no byte. CHANNEL_ALARM bit 0
is the loss alarm.


Line stream
===========

Both line streams carry one 16-bit word per lrx_clk cycle. A frame is 9,720
words (125 us), and lrx_sof or ltx_sof is 1 on word 0 only. Frame word w below
SLOTS x L (9,702) belongs to slot w mod SLOTS and is word floor(w / SLOTS) of
that slot's container. Words 9,702 to 9,719 are idle and sent as 16'h0000, and
the receiver ignores them. Slots 0 to NCH - 1 carry channels 0 to NCH - 1 and
slot NCH is the configuration slot. For example frame word 3,233 is
65 x 49 + 48, so it is word 65 of slot 48, the configuration slot.

The chip samples lrx_data and lrx_sof on the rising edge of lrx_clk. ltx_data
and ltx_sof are launched on the rising edge of lrx_clk, and ltx_clk is lrx_clk
inverted, so the framer samples them on the rising edge of ltx_clk in the
middle of the data eye. ltx_clk always runs while lrx_clk does. While line
transmit is not running, ltx_data and ltx_sof are 0.

The deframer starts in hunt. It discards every word until it sees lrx_sof,
takes that word as word 0 and is then aligned (STATUS bit LINE_ALIGNED). While
aligned it counts words itself. An lrx_sof on any other word is counted in
SOF_ERRORS and ignored. When three consecutive frames have no lrx_sof on the
expected word 0, the deframer returns to hunt. Every word discarded in hunt is
counted in DROPPED_WORDS.

line_tx starts when its FIFO holds at least 48 words and the word at its head
is a word 0, and then sends one word per clock. If the FIFO runs empty while
it is running, that is an underrun. It is counted in TX_UNDERRUNS, line_tx
sends zeros, discards words up to the next word 0 and waits for 48 words
again, and the frame in progress is cut short. STATUS bit TX_RUNNING is 1
while line_tx is running.


Containers
==========

====  ===================  ===================================
Word  Bits 15:8            Bits 7:0
====  ===================  ===================================
0     Cn                   phase
1     CRC-8                reserved, sent as 0, ignored
2     payload byte 1       payload byte 2
n     payload byte 2n - 3  payload byte 2n - 2
L-1   payload byte P - 1   payload byte P
====  ===================  ===================================

Payload byte j (1 to P) is in word 2 + floor((j - 1) / 2), the high byte when
j is odd.

CRC-8
-----

The CRC-8 has the generator x^8 + x^2 + x + 1 (0x07), is computed MSB first
from an initial value of 0xFF, and has no final XOR. For a container it covers
three bytes: the slot number, word 0 bits 15:8 and word 0 bits 7:0. The
configuration slot's overhead uses the same CRC, and each packet carries it
over its first seven bytes. Over the ASCII string 123456789 it gives 0xFB.

==============================  ==========  =====
Case                            Word 0      CRC-8
==============================  ==========  =====
slot 0, Cn 32, phase 3          16'h2003    0x8C
slot 5, Cn 35, phase 0          16'h2300    0x7A
slot 48, count 0 (NCH = 48)     16'h0000    0xCA
slot 48, count 2 (NCH = 48)     16'h0200    0xE0
==============================  ==========  =====

The receiver computes the syndrome, the CRC-8 of the slot number and the
received word 0 XOR the received CRC byte. A syndrome of 0 is a good
overhead. A syndrome that matches one of the 24 single-bit errors below is
corrected by flipping that bit. These 24 values are distinct, and no two-bit
error gives any of them, so a two-bit error is always detected. Any other
syndrome is uncorrectable.

======================  ==============================================================
Bit in error            Syndrome
======================  ==============================================================
word 0 bits 15 to 8     0xB6, 0x5B, 0xAE, 0x57, 0xA8, 0x54, 0x2A, 0x15
word 0 bits 7 to 0      0x89, 0xC7, 0xE0, 0x70, 0x38, 0x1C, 0x0E, 0x07
CRC bit n (7 to 0)      1 << n (0x80, 0x40, 0x20, 0x10, 0x08, 0x04, 0x02, 0x01)
======================  ==============================================================

An overhead is also uncorrectable when Cn is above 64 after correction, and
when word 0 and the CRC byte are both received as zero. The all-zero rule
comes first, before any correction. It is there because an all-zero overhead,
which a dead or idle line produces, lies one bit away from a valid overhead on
slots 37 and 38 (Cn 8 and Cn 1), and would otherwise be taken as a container
full of data. When NCH is 61 or more, slot 61 (Cn 64) is a third such slot.
A good or corrected overhead whose phase is above its Cn is treated as
phase 0.

For an uncorrectable overhead on a channel slot, the deframer keeps the
channel's previous Cn for this container, takes no frame start from it, adds
one to ERROR_COUNT[c][2] and sets CHANNEL_ALARM bit 3 until the next good or
corrected overhead of the channel. Frame starts are then predicted by
counting flen bytes from the last valid start, and the next valid phase
resynchronizes them. A channel in mode 0 writes nothing to its store and
raises no overhead event or alarm, but the deframer still takes Cn from every
good or corrected overhead in its slot. The previous Cn is therefore the last
good or corrected count received in the slot, also while the channel was off,
and 0 if none has come since rst_n.

Data bytes
----------

In a channel slot, Cn of the P payload bytes are data and the rest are stuff
bytes (8'h00). Both ends find them with the same accumulator:

.. code-block:: text

   acc = 0                          at word 0 of the container
   for j = 1 .. P:
       acc = acc + Cn
       if acc >= P:  byte j is a data byte, acc = acc - P
       else:         byte j is a stuff byte

The data bytes carry the channel's client bytes in order. For example, with
Cn 35 and P 392, the data bytes are payload bytes 12, 23, 34, 45, 56, 68, 79,
90, 101, 112, 124, 135, 146, 157, 168, 180, 191, 202, 213, 224, 236, 247, 258,
269, 280, 292, 303, 314, 325, 336, 348, 359, 370, 381 and 392, 35 in all.
Byte 12 is the low byte of word 7, byte 23 the high byte of word 13 and byte
392 the low byte of word 197. With Cn 32 the first data bytes are 13, 25 and
37. An off channel sends Cn 0, phase 0 and only stuff bytes.

Phase
-----

The phase is the position, counted from 1 among the container's data bytes,
of the first data byte that starts a client frame, or 0 when none of them
does. It counts data bytes, not payload bytes. When the sweep samples the
channel, the newest byte in the store that carried tin_sync, and every flen
bytes before and after it, are frame starts. So a client frame whose mark was
lost still has its start named, and after a misplaced mark the starts of the
new grid are named, also among the bytes that came before it. The count of
bytes since the newest mark stops at 255, and from then on the starts are
counted as if that mark lay 255 bytes before the newest byte in the store.

For example an E1 channel sends Cn 32, and its third data byte is a timeslot
0. The phase is 3, and that byte is payload byte 37, the high byte of word 20.
The next frame starts 32 bytes later, which falls in the next container.
A VC-12 channel with Cn 35 has a frame start in only about one container in
four. In the others no data byte is a V5 and the phase is 0.

Before its first mark after a reset, a mode change or an overflow, a channel
sends phase 0.


Configuration slot and packets
==============================

Slot NCH carries packets instead of client data, and all of its payload bytes
are packet bytes (the data-byte rule does not apply). Word 0 is
{count, 8'h00}, where count is the number of packets that follow (0 to K), and
word 1 is {CRC-8 over (NCH, count, 8'h00), 8'h00}. Packet i (0 to K - 1)
takes payload bytes 8i + 1 to 8i + 8, which are container words 2 + 4i to
5 + 4i. Bytes after the last packet are sent as 0 and ignored.

====  =========================================================
Byte  Contents
====  =========================================================
0     opcode
1, 2  address, big endian
3..6  data, big endian
7     CRC-8 over bytes 0 to 6 (initial value 0xFF)
====  =========================================================

=======  ====================  ==============================================
Opcode   Meaning               Response
=======  ====================  ==============================================
0x00     idle                  none, never executed
0x01     write                 0x81, same address, the data of the request
0x02     read                  0x82, same address, the data read
other    unknown               0xFF, same address, data 0
=======  ====================  ==============================================

The receiver handles a configuration slot as follows.

1. The overhead is checked and corrected as for any container. If it is
   uncorrectable or count is above K, no packet of the slot is executed and
   PACKET_ERRORS goes up by one.
2. Packets 0 to count - 1 are taken in order. A packet with a bad CRC is not
   executed or answered and adds one to PACKET_ERRORS. A good packet with
   opcode 0x00 is skipped.
3. Any other good packet needs a free entry in the 16-entry response queue.
   If the queue is full the packet is not executed or answered and adds one
   to PACKET_DROPS. Otherwise it is executed and its response is queued.
4. A read or write of an address that the register map does not list, a
   write to a register that is not writable, and an unknown opcode are
   answered with 0xFF, the address and data 0, and change nothing.

Responses leave in request order in slot NCH of the following line transmit
frames. The count of a transmit frame is the number of responses queued when
that frame's overhead is formed, at most 16. A host that never has more than
16 requests unanswered loses none.

The packet bytes do not depend on NCH, except for data that reports it. The
examples below are in hexadecimal, in byte order, and the NCH_REG response is
the one at NCH = 48.

=====================================  ===========================
Packet                                 Bytes 0 to 7
=====================================  ===========================
read CHIP_ID                           02 00 00 00 00 00 00 FD
its response                           82 00 00 4C 4D 00 01 14
write 3 (VC-12) to CHANNEL_MODE[5]     01 01 05 00 00 00 03 56
its response                           81 01 05 00 00 00 03 DC
read NCH_REG                           02 00 01 00 00 00 00 9F
its response (NCH = 48)                82 00 01 00 00 00 30 85
seven zero bytes and their CRC         00 00 00 00 00 00 00 44
=====================================  ===========================

An all-zero packet therefore fails its CRC.


Registers
=========

Addresses are 16 bits and data 32 bits. Unused bits read as 0 and are ignored
on writes. RC means that a read returns the value and clears it. Every counter
is 32 bits and stops at all ones.

.. list-table::
   :header-rows: 1
   :widths: 14 17 9 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - CHIP_ID
     - RO
     - 0x4C4D0001
     - chip identifier
   * - 0x0001
     - NCH_REG
     - RO
     - NCH (48)
     - number of channels
   * - 0x0002
     - CONTROL
     - WO, reads 0
     - 0
     - bit 0 LINE_RESET, bit 1 TRIB_RESET
   * - 0x0003
     - STATUS
     - RO
     - 0
     - bit 0 INIT_DONE, bit 1 LINE_ALIGNED, bit 2 TX_RUNNING
   * - 0x0004
     - PACKET_ERRORS
     - RC
     - 0
     - packets with a bad CRC, and configuration slots rejected whole
   * - 0x0005
     - PACKET_DROPS
     - RC
     - 0
     - requests not executed because the response queue was full
   * - 0x0006
     - TX_UNDERRUNS
     - RC
     - 0
     - line transmit underruns
   * - 0x0007
     - DROPPED_BYTES
     - RC
     - 0
     - tributary bytes that reached the core during the initialization pass
       and were dropped
   * - 0x0008
     - DROPPED_WORDS
     - RC
     - 0
     - line words discarded by the deframer during the initialization pass
       and in hunt
   * - 0x0009
     - SOF_ERRORS
     - RC
     - 0
     - lrx_sof seen away from the expected word 0 while aligned
   * - 0x0100 + c
     - CHANNEL_MODE[c]
     - RW
     - 0
     - bits 1:0 mode (0 off, 1 E1, 2 T1, 3 VC-12)
   * - 0x0200 + c
     - CHANNEL_ALARM[c]
     - RO
     - 0
     - live status: bit 0 ingress loss alarm, bit 1 ingress
       store overflow, bit 2 egress store overflow or underrun, bit 3 egress
       overhead lost
   * - 0x1000 + 4c + k
     - ERROR_COUNT[c][k]
     - RC
     - 0
     - k = 0 framing events (E1 and T1), 1 CRC-4, CRC-6 or BIP-2 events, 2
       uncorrectable egress overheads, 3 store overflow or underrun events in
       either direction

Channel c runs from 0 to NCH - 1, so at NCH = 48 the listed addresses end at
0x012F, 0x022F and 0x10BF. CHANNEL_MODE reads back the value last written at
once, even before it takes effect. A write to CONTROL with a bit at 1 arms a
256-cycle reset pulse of that domain (see Reset behaviour at the ports), and a
write while that bit's pulse is armed or running is answered and otherwise
ignored.

The alarm bits are live. Bit 0 is the framer monitor's loss alarm (see Client
framing). Bit 1 is set by an ingress overflow and cleared when the store has refilled
to 20 bytes, the level at which reading resumes. Bit 2 is set by an egress overflow or underrun and cleared
when the channel's egress fill is back at 32 and the pacer runs it again. Bit
3 is set by an uncorrectable overhead and cleared by the next good or
corrected one. Every alarm bit of a channel in mode 0 is 0.


Overflow and underrun
=====================

A store overflows when a byte would take a channel's fill above 64. The
store's alarm bit is set, ERROR_COUNT[c][3] goes up by one, and that byte and
every later byte of the channel are dropped until the reader has emptied the
store by setting its read pointer to the write pointer. Writing then
resumes, and reading waits for the store to refill.

In ingress the justification sweep empties the store at the channel's next
container boundary, and writing resumes with the channel's next byte on the
bus. The channel sends Cn 0 and phase 0 until a sweep samples a fill of at
least 20 bytes, and the filter then brings the fill up to its set point of
40. The refill level lies below the smallest count that any client brings in
one frame (25 for T1), because with the set point itself a VC-12 channel
could sample 35 and then 70 and overflow again at every attempt. The frame
phase starts again from the next mark.

In egress the pacer empties the store at its next visit to the channel, at
most one slot round after the overflow. The deframer writes again from the
first data byte of the first container of the channel whose word 0 it
finishes after that, which is the next container or, after an overflow near
the end of a container, the one after. The pacer, which looks at the fill in
every slot round, waits for a fill of 32, and the channel's tout slots stay
at valid 0 until then.

An egress underrun is a byte that the pacer owes while the channel's egress
fill is 0. It sets CHANNEL_ALARM bit 2, adds one to ERROR_COUNT[c][3] and
stops the channel's output until the fill is back at 32. After every restart
(reset, mode change, overflow or underrun) an egress channel sends nothing
until its fill has reached 32.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Write port and read port of a store on the same word in one cycle
       (ingress and egress)
     - The write is held one cycle. The read returns the stored word, and it
       never needs the byte being written, so nothing is visible at the ports.
   * - Single-port state memories
     - Each has one owner, which reads and writes in alternate cycles. During
       the initialization pass the owner only writes zeros and the core drops
       arriving bytes and words.
   * - Mode-change re-initialization against a byte of the same channel in
       flight in framer_state or pacing_state
     - The zero write is ordered after the byte's write-back, so the channel
       starts from the zero state.
   * - Error event against a read-and-clear of the same counter
     - The event is counted after the clear and shows in the next read. It is
       never lost and never in both.
   * - Two events on one counter
     - Each is counted when at least about 600 core cycles (one counter sweep)
       lie between them, which every supported client meets. An ingress and
       an egress event on counter 3 in the same cycle add two.
   * - CHANNEL_MODE write against the justification sweep
     - The new mode takes effect at the channel's next container boundary. A
       write that lands during the channel's own sweep slot (cycles 2c to
       2c + 7 of the sweep) takes effect at the following one. At the ports
       the switch comes in the channel's next container or, for a write
       during its own sweep slot, the one after. The sweep can reach the last
       channels after their frame's ltx_sof has left, so the switching
       container can be in the frame that began just before the request
       arrived. Every container before it follows the old mode and every one
       after it the new mode. The
       switching container carries Cn 0, and the bytes of the old client
       still in the ingress store are discarded, since they would be framed
       wrongly for the new one. The channel then refills like a newly
       enabled one. Egress applies the new mode from the first container of
       the channel whose word 0 arrives after the switch. Containers received
       between the write and the switch follow the old mode, so a channel
       that was off drops their data. The old client's bytes still in the
       egress store are not discarded and leave ahead of the new client's,
       once the fill has reached 32, and a change to mode 0 empties the
       store. A write of the mode the channel already has changes nothing:
       there is no switching container, no discard and no restart.
   * - Two requests to one register in one frame
     - Executed and answered in packet order. A write and then a read return
       the written value, and two reads of an RC register give the count and
       then the events since.
   * - Requests after a CONTROL soft-reset write in the same frame
     - Executed in packet order and answered. Every request executed before
       the pulse starts is answered, either in the frame that carries the
       CONTROL response or in the first frame sent after the line restarts,
       because the response queue is not reset by a line reset. A request
       that arrives while the line domain is in reset is lost without a count,
       because line_rx drops the words.
   * - A request that finds the response queue full
     - Not executed or answered, counted in PACKET_DROPS.
   * - MBIST start against live traffic
     - The mapping logic is held in reset for the run and every arriving byte
       and word is dropped. Afterwards the chip is as after rst_n, with every
       register at its reset value, except the TAP and MBIST_STATUS.
   * - MBIST start during a run
     - Ignored.
   * - TAP reset (TMS) during an MBIST run
     - The run carries on, and MBIST_STATUS is kept.


Reset behaviour at the ports
============================

Each domain's reset releases two edges of its own clock after its source
(rst_n, a soft reset pulse or the MBIST hold) goes inactive. rst_n must be
held low for at least four trib_clk cycles with core_clk, lrx_clk and
trib_clk running. tck may be stopped, because rst_n clears the TAP without
it. The first cycle after a reset ends is the first rising edge at which that
domain's synchronized reset is inactive. The outputs of a domain in reset are 0
(tout_data, tout_sync, tout_valid, ltx_data, ltx_sof, tdo), and ltx_clk keeps
running.

A soft reset pulse lasts exactly 256 core cycles. It starts after the last
word of the transmit frame that carries the CONTROL response has left
ltx_data, and before any response has been placed in the next frame. The
frame that line_tx has begun by then is cut off.

.. list-table::
   :header-rows: 1
   :widths: 17 18 65

   * - Reset
     - Port
     - Outcome
   * - rst_n
     - all
     - Every domain resets and every register returns to its reset value.
       After release the initialization pass runs for about 260 core cycles,
       and STATUS bit INIT_DONE then rises.
   * - rst_n
     - tin
     - Bytes are dropped until trib_rx has seen a sync slot and the
       initialization pass has ended. Bytes that reach the core during the
       pass are counted in DROPPED_BYTES.
   * - rst_n
     - lrx
     - Words are discarded during the pass and counted in DROPPED_WORDS. The
       deframer then hunts and takes the next lrx_sof as word 0.
   * - rst_n
     - ltx
     - The positioner starts its first frame when the pass ends, and ltx_sof
       appears once 48 words are queued. Every channel sends Cn 0 until its
       mode is written.
   * - rst_n
     - tout
     - The first cycle is slot 0. Every channel slot has valid 0, because
       every channel is off.
   * - rst_n
     - tck, tms, tdi
     - TMS is ignored for the first two tck edges after rst_n rises, and the
       TAP stays in Test-Logic-Reset.
   * - LINE_RESET
     - lrx
     - Words are not taken during the pulse and are not counted. A word
       offered in the first cycle after the reset ends may be taken or
       dropped, because the FIFO's write side can stay held for a few more
       lrx_clk cycles. If it carries lrx_sof and is taken, the deframer aligns
       on it. Otherwise the deframer discards words up to the next lrx_sof
       and counts them in DROPPED_WORDS. No word ever reaches a channel
       before alignment.
   * - LINE_RESET
     - ltx
     - ltx_data and ltx_sof are 0 during the pulse. Afterwards the positioner
       starts at frame word 0 and the first ltx_sof begins a whole frame.
   * - LINE_RESET
     - tin, tout
     - Not reset. Egress channels can underrun while the line is down, and
       then restart by the underrun rule.
   * - TRIB_RESET
     - tin
     - Bytes are not taken during the pulse and are not counted. A sync slot
       offered in the first cycle after the reset ends is used, and every
       byte of the round it opens is accepted. A byte offered in that first
       cycle is dropped, because no sync slot has been seen yet.
   * - TRIB_RESET
     - tout
     - The outputs are 0 during the pulse. The first cycle after it is slot 0
       with tout_sync 1. Each channel sends bytes again once its egress fill
       is at 32. Bytes that were in the tributary FIFOs are lost.
   * - TRIB_RESET
     - lrx, ltx
     - Not reset.
   * - MBIST hold
     - tin, tout, lrx, ltx
     - As rst_n, without the TAP. The initialization pass follows the run.
   * - TAP reset
     - tck, tms, tdi, tdo
     - The TAP goes to Test-Logic-Reset with IDCODE selected. No other port
       is affected.


JTAG
====

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no TRST
pin. rst_n and five rising edges of tck with TMS at 1 reset it. The
instruction register captures 4'b0001, and Test-Logic-Reset selects IDCODE.
Data registers shift least significant bit first. TDO changes on the falling
edge of tck and is driven 0 outside Shift-IR and Shift-DR, because the pad has
no tristate.

================  =======  ======  ==================  =================================
Instruction       Code     Length  Capture             Update
================  =======  ======  ==================  =================================
IDCODE            4'b0001  32      32'h0A5D_1001       none
MBIST_CONTROL     4'b0100  1       0                   1 starts a memory BIST run
MBIST_STATUS      4'b0101  10      current status      none
BYPASS            4'b1111  1       0                   none
================  =======  ======  ==================  =================================

Every other code selects BYPASS.


Memory BIST
===========

A run tests every port of all eight macros with March C- and is started by
updating MBIST_CONTROL with 1. The run holds the mapping logic in reset, as
described under Requests that meet, and lasts up to about 10,000 core cycles
(estimate). The status is read through MBIST_STATUS. It passes through a
synchronizer into the tck domain, so a reading of done = 1 also carries the
final fail bits.

=====  ===========================================================
Bit    Meaning
=====  ===========================================================
0      done, 0 from the start of a run until it ends
1      fail, at least one macro failed
2      ingress_store_even failed
3      ingress_store_odd failed
4      egress_store_even failed
5      egress_store_odd failed
6      framer_state failed
7      justification_state failed
8      pacing_state failed
9      error_counter_store failed
=====  ===========================================================

The status holds until the next run or rst_n. After a run, every register is
at its reset value and all channels must be configured again.
