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

Not checked
-----------

The return to hunt after three frames without lrx_sof, and fault 3 on E1
and VC-12 channels, have no check of their own in the testbench; only T1
after TRIB_RESET and LINE_RESET is checked. The proofs of
``scripts/mutant_proofs`` name deframer signals that the queue replaced,
and run only at commit b4a6eb6.
