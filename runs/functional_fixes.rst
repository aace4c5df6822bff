Functional fixes after the RTL freeze
=====================================

Five faults of the frozen RTL (commit d435bf0, the RTL of releases 1.0 and
1.1) against the interface specification and the plan were mended, and the
testbench got a check for each. Each check was run on three RTL trees with
the testbench and model of commit 902ca17:

- old: the frozen RTL, taken from commit b4a6eb6;
- partial: commit f1534cf, with every mend but the frame-start queue;
- new: commit 902ca17.

Every run of ``tb/run.sh`` below was made on this machine while other
flows ran beside it, so the wall times are loaded times.

Faults and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in the RTL
     - Check (run)
   * - An E1 or T1 block compared at a frame that begins at a misplaced
       mark raised a CRC event
     - framer_monitor made the CRC-4 and CRC-6 compare from crc_ready
       without the misplaced term, which the VC-12 compare had
     - framing: channels 10 (E1) and 11 (T1) invert C3 or C4 and put a
       stray mark on the frame before the compare; the counts must equal
       the model's, which has no CRC event
   * - A configuration slot with 38 to 49 packets was executed
     - deframer and config_port compared the count with floor(P / 8), 49
       at NCH = 48, where K is min(37, floor(P / 8))
     - packets: a slot with a good overhead, count 38 and 38 reads of
       CHIP_ID; nothing may be answered, PACKET_ERRORS must read 1
   * - Frame starts of bytes already in the egress store left unmarked
       after TRIB_RESET, LINE_RESET or a return to hunt
     - the pacer marked starts after the first by a byte count, which a
       tributary restart and a line gap cleared; the deframer held two
       pending starts
     - reset_trib and reset_line: T1 on channels 8 to 47, eight steady
       frames, then the soft reset; every start that leaves the store must
       carry tout_sync, and after a line gap from the first start that a
       received phase names
   * - A channel in mode 0 counted uncorrectable overheads and raised
       CHANNEL_ALARM bit 3
     - the deframer formed the event and the alarm bit without the
       channel's mode
     - overhead: channels 6 to 11 off, with two-bit errors, all-zero
       overheads and Cn 65 in their slots; ERROR_COUNT[c][2] and
       CHANNEL_ALARM must read 0
   * - A round without its tributary sync slot lost all its bytes
     - trib_rx's slot count rested after slot NCH until the next sync slot
     - workload: 1, 2, 3, 1, 2 and 3 rounds sent with slot 0 at sync 0 and
       valid 0; every offered byte must reach the line in order

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Old RTL
     - Partial
     - New RTL
   * - workload
     - ``ERROR ingress channel 0: line byte 29 where byte 544 (5f) was offered``
     - pass
     - pass
   * - framing
     - ``ERROR channel 10 counts 1 CRC events, the model 0``
     - pass
     - pass
   * - overhead
     - ``ERROR register 101a reads 00000003, expected 00000000 (mask ffffffff)``
     - pass
     - pass
   * - packets
     - ``ERROR response 8200004c4d000114 with no request waiting``
     - pass
     - pass
   * - reset_line
     - ``ERROR egress channel 13: no tout_sync on byte 330, which starts a client frame``
     - same as old
     - pass
   * - reset_trib
     - ``ERROR egress channel 9: no tout_sync on byte 300, which starts a client frame``
     - same as old
     - pass
   * - the other six runs
     - pass
     - pass
     - pass

The twelve runs took 95.3 s on the old RTL (6 passed, 6 failed), 107.8 s
on the partial tree (10 passed) and 140.6 s on the new RTL (12 passed).
Each run stops at its first error, so the table gives the first failing
line of each.

The frame-start queue adds about 4,200 cells at synthesis: 89,888 cells at
commit f1534cf and 94,132 in release 1.3's synthesis (Yosys statistics,
buffers included; 55,431 without them). Each channel row gains a byte count
to the next start, a named start and a third queue entry.

Fault 3 on E1 and VC-12 and across a return to hunt
---------------------------------------------------

The first check of fault 3 used T1 channels only. In the bench of commit
b9cb443, channels 8 to 47 of reset_trib and reset_line carried E1, T1 and
VC-12 in turn at the nominal rate. The VC-12 clients started 10 bytes apart
in their frame, so some VC-12 start was in the egress store at any moment.
In the frames before each event, every other group of three channels (9 to
11, 15 to 17 and so on) received phase 0 in good overheads, so its stored
starts were counted on from the last named start instead of being named by
a phase. We use phase 0 rather than an uncorrectable overhead because the
deframer keeps the previous Cn for the latter. The E1 channels alternate
between Cn 32 and 33, so it would then write stuff bytes, and a run of zeros
on tout hides the bytes that a reset loses. reset_line now ends with a
return to hunt. Three receive frames go out without lrx_sof, the deframer
drops the third (DROPPED_WORDS must read 9,719 or 9,720) and aligns on the
next. Marks of the bytes written before the gap are checked as after
LINE_RESET, and marks of later bytes from the first byte that a received
phase names. The next section gives the channel layout that the bench uses
now.

After each event the bench counts, per mode, the stored starts that leave
tout after it, split into named and counted ones. A mode with none of
either kind fails the run, so the check cannot pass by seeing nothing. That
count failed twice while the bench was written: with the VC-12 clients in
step, no VC-12 start was in the store at either reset, and with faults
limited to containers whose Cn did not change, no counted VC-12 start
was sent after the line gap.

The runs below used the testbench and model of this change on two RTL
trees: commit f1534cf (every mend but the start queue) and the head's RTL
(the queue of commit b6a485a). Each run stops at its 20th error, so
reset_line on f1534cf stops before its return to hunt. The lines per event
and mode come from a second run of the same binary with
``+error_limit=100000``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Event (run)
     - Mode
     - First error on f1534cf (errors in the event)
     - Head: named and counted starts sent, all marked
   * - TRIB_RESET (reset_trib)
     - E1
     - ``ERROR egress channel 9 (E1): no tout_sync on byte 384, which starts a client frame`` (14)
     - 6 and 7
   * -
     - T1
     - ``ERROR egress channel 10 (T1): no tout_sync on byte 300, which starts a client frame`` (25)
     - 6 and 7
   * -
     - VC-12
     - ``ERROR egress channel 41 (VC-12): no tout_sync on byte 430, which starts a client frame`` (3)
     - 1 and 2
   * - LINE_RESET (reset_line)
     - E1
     - ``ERROR egress channel 15 (E1): no tout_sync on byte 422, which starts a client frame`` (10)
     - 6 and 7
   * -
     - T1
     - ``ERROR egress channel 13 (T1): no tout_sync on byte 330, which starts a client frame`` (12)
     - 6 and 7
   * -
     - VC-12
     - ``ERROR egress channel 17 (VC-12): no tout_sync on byte 481, which starts a client frame`` (1)
     - 2 and 1
   * - return to hunt (reset_line)
     - E1
     - ``ERROR egress channel 33 (E1): no tout_sync on byte 645, which starts a client frame`` (9)
     - 6 and 7
   * -
     - T1
     - ``ERROR egress channel 28 (T1): no tout_sync on byte 504, which starts a client frame`` (7)
     - 6 and 7
   * -
     - VC-12
     - ``ERROR egress channel 17 (VC-12): no tout_sync on byte 761, which starts a client frame`` (1)
     - 1 and 1

On f1534cf the VC-12 errors, and the E1 errors at TRIB_RESET, come only
from the channels with phase 0, so without the faults those checks pass on
it. That RTL queued a start named by a phase unless the byte count from the
newest queued start predicted it. A VC-12 frame is longer than the store,
so every named VC-12 start was queued and kept. The first error lines of the
standard runs on f1534cf are the E1 lines above for reset_trib (channel 9,
byte 384) and reset_line (channel 15, byte 422). The other ten runs pass on
it, and the twelve took 113.9 s. On the head's RTL all twelve pass.

A probe on the head's RTL withheld lrx_sof from only two frames. The
deframer then stays aligned, and reset_line fails with ``ERROR register
0008 reads 0, expected 9719 to 9720``, so the gap step cannot pass
without a hunt.

.. list-table::
   :header-rows: 1

   * - Run on the head's RTL
     - Simulated before
     - Simulated after
     - Wall time before
     - Wall time after
   * - reset_line
     - 2,757.6 us
     - 3,757.7 us
     - 14.5 s
     - 19.0 s
   * - reset_trib
     - 3,253.5 us
     - 3,253.5 us
     - 22.5 s
     - 15.0 s
   * - all twelve
     -
     -
     - 130.0 s
     - 127.0 s

The before and after runs were made one after the other at a load average
of about 10, and the wall times of single runs moved by up to 7.5 s
between them. The simulated time is the steadier figure. The return to hunt adds
1.0 ms to reset_line, about 5 s at the bench's usual speed of about
200 us/s.

Marks after a return to hunt, and VC-12 coverage
------------------------------------------------

A line gap drops the deframer's count, so the marks of the bytes written
after it start again from the first start that a received phase names. No
byte written between the gap and that start may carry tout_sync. None of
them is a client frame start either, because a phase gives the first data
byte of its container that starts a frame, so the first start written after
the gap is always a named one. At the return to hunt the bench knows the
first byte written after the gap exactly. The deframer drops the whole third
frame without lrx_sof and aligns on the next one, and the bench takes the gap
from the start of that third frame. reset_line now checks every byte of
channels 8 to 47 from there to the first named start and fails on any
tout_sync among them. It then waits until every channel has sent its first
named start, and fails when that takes more than about five frames or when
no such byte left in one of the three modes.

In reset_trib and reset_line, channels 8 to 47 now carry E1, VC-12, T1,
VC-12 and VC-12 in turn (channel number modulo 5), so 24 channels carry
VC-12 and 8 each carry E1 and T1. The VC-12 clients start 140 / 24 bytes
apart in their frame, rounded down (5 or 6 bytes). Before each event every
other group of five channels (8 and 9, 15 to 19, 25 to 29, 35 to 39 and 45
to 47) receives phase 0. Stores that hold 24 bytes of each VC-12 client have
four VC-12 starts among them, and five or six at the pacer's fill of 32, so
each event must now send at least four stored VC-12 starts, named and
counted together. One start of each kind per mode is still required.

The counts below are from reset_trib and reset_line on the head's RTL, with
the bench of commit 769a470 (before) and of this change (after).

.. list-table::
   :header-rows: 1

   * - Event (run)
     - Named and counted starts sent, before
     - Named and counted starts sent, after
   * - TRIB_RESET (reset_trib)
     - E1 6 and 7, T1 6 and 7, VC-12 1 and 2
     - E1 4 and 4, T1 4 and 4, VC-12 3 and 2
   * - LINE_RESET (reset_line)
     - E1 6 and 7, T1 6 and 7, VC-12 2 and 1
     - E1 4 and 4, T1 4 and 4, VC-12 3 and 2
   * - return to hunt (reset_line)
     - E1 6 and 7, T1 6 and 7, VC-12 1 and 1
     - E1 4 and 4, T1 4 and 4, VC-12 3 and 1

After the return to hunt, reset_line reports ``bytes written after the line
gap that left before the first named start, on channels: E1 97 on 8, T1 142
on 8, VC-12 1706 on 24``, none of them marked.

Each new check was run once where it must fail. The deframer copy is the
head's RTL with one change in a scratch tree: a return to hunt no longer
sets the channel's count_lost flag, so the count and the named start survive
the gap. The other three inputs are bench copies on the head's RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Input
     - First error
   * - Deframer copy that keeps its count across a return to hunt
       (reset_line)
     - ``ERROR egress channel 19 (VC-12): tout_sync on byte 805, written
       after the line gap and before the first start a phase names``
       (8 errors: 6 VC-12, 1 E1, 1 T1). The bench of commit 769a470
       passes on this copy.
   * - Phase 1 in the first container of every channel after the gap
       (reset_line)
     - ``ERROR E1: no byte written after the line gap left before the first
       named start``, then the same for T1 and VC-12
   * - Phase 0 on channels 8 to 47 for 12 frames after the gap
       (reset_line)
     - ``ERROR after the line gap: marks not checked on every channel from
       8 on after 5 frames``
   * - The channel layout of commit b9cb443 (reset_line and reset_trib)
     - ``ERROR 3 stored VC-12 starts were sent after the line reset, fewer
       than 4``, then 2 after the line gap, and 3 after the second
       TRIB_RESET in reset_trib

The wait for every channel's first named start adds 375 us to reset_line.
The layout costs no simulated time.

.. list-table::
   :header-rows: 1

   * - Run on the head's RTL
     - Simulated before
     - Simulated after
     - Wall time before
     - Wall time after
   * - reset_line
     - 3,757.7 us
     - 4,132.8 us
     - 21.2 s
     - 28.6 s
   * - reset_trib
     - 3,253.5 us
     - 3,253.5 us
     - 14.1 s
     - 21.0 s
   * - all twelve
     -
     -
     - 145.7 s
     - 163.7 s

The two sets of twelve runs were made one after the other, the new bench
first, at a load average of about 10. reset_trib simulates the same time
with both benches and still took 6.9 s longer in the first set, so the wall
times differ mostly by load, and the simulated time is the figure to
compare.

The cost of the layout is thinner E1 and T1 coverage, with four named and
four counted starts per event instead of six and seven. The return to hunt
sends exactly four stored VC-12 starts, so it meets the minimum with no
margin, and a change that moves the gap against the VC-12 clients can fail
it without a fault in the design. The deframer copy shows that the check
after the gap catches a count kept across it only where the kept count lands
before the first named start. The check failed on 8 of the 40 channels. A
kept E1 or T1 count lands on the client's grid whenever the dropped
container's Cn equals flen, and a kept VC-12 count that falls after the
first named start is restarted by it.

Not checked
-----------

The underrun run's return to hunt, after the core clock stops, has no mark
check. While the deframer is out of step it writes bytes from the wrong
words, so the starts of the bytes in the store when it hunts cannot be
predicted. The return to hunt is checked in reset_line instead, where the
bytes before the gap are whole. After LINE_RESET, the marks of bytes written
after the pulse and before the next named start are not checked, because
the bench takes the gap from the end of the frame that carries the response,
and bytes written between that and the pulse may carry counted marks. After
the return to hunt they are checked. The timeout of the wait for checked
marks before the gap has not been seen to fail. The proofs of
``scripts/mutant_proofs`` name deframer signals that the queue replaced,
and run only at commit b4a6eb6.
