==========================
Lodestar-MAP design review
==========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it step by step. The cases covered area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans and the design's own hazards, and the budgets were
recomputed. Only faults that could be shown with a failing case were kept.
Rows DR-1 to DR-12 are the faults found in the plan. Rows R2-1 to R2-5 are
later cases of the same kind, which changed the reset, initialization,
restart and overflow rules. Row R2-6 was found while the interface
specification was written, by computing the syndrome of an all-zero overhead
for every slot number, and row R2-7 while the overflow path was probed. Rows
I-1 to I-8 were found by reading the flow and the whole sign-off run of the
third route's second ECO against each other, and by the grid report. Rows
I-12 to I-16 were found on the release 1.0 build and its sign-off run, and
by the testbench work on mutation survivors, I-17 to I-20 on release
1.1's figures and the release 1.2 candidate, I-21 to I-25 by running
cases from the interface specification and the plan against the RTL and by
reading the test views, and I-26 from a DRC report on release 1.5's GDS
against the kit's recommended rules.

The same review found these parts of the plan sound: the line frame
arithmetic (9,720 = 64 x 151 + 56), the data-byte rule and its accumulator,
the even and odd store split, 7-bit pointers, the count latency of 5 of 9
cycles, the 126-cycle sweep with reads and writes in alternate cycles, the
positioner and deframer load of 67%, the error counter sweep rate, the 75
pads, the core size at 52%, the line input and tributary setup margins, the
grid current density margin and the scan shift time.

The last column names the testbench run (``+test=NAME`` of the top-level
testbench) or the flow or sign-off run that covers each row. A row is closed
when that run passes, and the result is kept in its run record.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
   * - DR-1
     - Word 0 of each slot leaves at one word per two cycles while the line
       drains two thirds of a word per cycle. A 32-word transmit FIFO fell
       about 25 words in the first 134 cycles of every sweep and, with the
       pointer synchronization delay, ran empty, so ltx_sof moved and the
       frame was lost. After a line reset the first frame started near empty.
     - serious
     - A 64-word FIFO. A sweep starts only when the writer sees at least 40
       words, and after a reset the line side starts at 48. An underrun is
       alarmed, counted and restarts the frame.
     - workload (no underrun counted), reset_line, underrun
   * - DR-2
     - With word w in slot w mod 64 and slot 63 for configuration, NCH = 64
       put a channel on the configuration slot and any larger NCH had no
       slot. Above 68 channels the bus cannot carry VC-12 at full rate
       (19.44 MB/s / 70 = 277.7 kB/s).
     - serious
     - NCH + 1 slots of floor(9720 / (NCH + 1)) words. NCH from 48 to 64 with
       these memories, and the planned size is corrected if synthesis asks
       for more.
     - first synthesis report (cell count at the chosen NCH), the model's
       slot arithmetic at NCH 48 and 64
   * - DR-3
     - A T1 frame is 193 bits. With bit-packed bytes the F bit starts a byte
       in only one frame of eight, so the byte to mark was undefined in the
       other seven, and the nominal count of 24.125 did not match.
     - serious
     - T1 travels as 25-byte frames, a byte holding the F bit and then 24
       timeslots, with nominal Cn 25.
     - framing (T1 ESF with FPS and CRC-6 errors injected)
   * - DR-4
     - Egress marked only the sync slot of each round, so a VC-12 receiver
       could never find V5.
     - minor
     - Word 0 carries the frame phase, and the pacer asserts tout_sync on
       that byte and on every client frame length after it. The overhead is
       two words and P is 298.
     - workload (egress marks compared with ingress marks)
   * - DR-5
     - Writing a line soft reset put line_rx in reset, which dropped the
       packet that would have cleared it, so the line stayed down.
     - serious
     - Soft resets are self-clearing pulses of 256 core cycles that start
       after the response has left.
     - reset_line (reset by packet in mid-traffic, register access in the
       first cycle after the reset ends)
   * - DR-6
     - The accumulator came back to its start value after a container only
       because Cn x P mod P is 0. An extra lrx_sof at container word 51 of an
       E1 channel left the deframer's accumulator at 200, so it took payload
       bytes 4, 13 and 22 where the sender had put data in 10, 19 and 28,
       with every CRC good. A large received Cn could also overflow the 9-bit
       accumulator.
     - serious
     - The accumulator is cleared at word 0 of every container at both ends,
       mode changes wait for a container boundary, lrx_sof passes a
       flywheel, and a received Cn above 64 is uncorrectable.
     - overhead (extra lrx_sof), config (channel disabled mid-container),
       both checking recovery within one frame
   * - DR-7
     - With a zero initial value the CRC-8 of seven zero bytes is zero, so an
       idle all-zero configuration slot gave 37 valid requests per frame.
     - serious
     - Every CRC-8 starts from 0xFF, and opcode 0 is idle, never executed or
       answered.
     - packets (all-zero configuration slot), overhead (all-zero container
       overhead)
   * - DR-8
     - A T1 channel alternates Cn 24 and 25. One bit error in a Cn 25
       overhead made the deframer keep 24, and a byte was lost.
     - minor
     - Single-bit errors in the overhead are corrected from the syndrome.
       Worse errors keep the previous Cn and are counted.
     - overhead (single-bit and two-bit errors)
   * - DR-9
     - rst_n also resets the TAP, so nothing could hold the mapping logic in
       reset during a BIST run, and the sweeps could make a functional access
       within a cycle of a BIST_EN edge, which the macros forbid.
     - minor
     - The MBIST sequencer holds the mapping logic in reset, functional MEN
       stays low around every BIST_EN edge, and MBIST_STATUS holds its result
       until the next run or rst_n.
     - mbist (started in mid-traffic, on the RTL and the final netlist)
   * - DR-10
     - At slow the output pads allow 2.095 pF (16 mA) and 2.63 pF (30 mA)
       against the 5 pF board load. With ltx_clk forwarded on the same edge,
       data minus clock at the pins was about 0.02 ns at fast against the
       0.5 ns hold.
     - serious
     - 5 pF stays as the board load, inside the pads' delay tables, with the
       outside pins listed as macro pins. ltx_clk is forwarded inverted.
     - sign-off timing at slow and fast (electrical checks, ltx output hold
       at fast)
   * - DR-11
     - The floorplan rows added up to 1,728 of the 1,775 um core before any
       halo, and with the platform's 40 um halos the stack was 273 um too
       tall.
     - serious
     - Corridors of 260 and 220 um from the estimated cell area, the two
       state rows back to back, no centre band, 10 um halos, and the egress
       store row ending at about 1,270 um, below the keep-out.
     - first placement (utilization, congestion map, layout picture), CI
       floorplan check
   * - DR-12
     - The two-port SRAM's address setup is negative (-0.81 ns) and its hold
       is 0.92 ns (address) and 1.00 ns (data and mask), so a flip-flop at the
       pin misses hold by about 0.6 ns at slow and 0.2 ns at fast. Its 6.62 ns
       clock-to-output leaves about 1.0 ns on the read path, not 1.4.
     - minor
     - The SRAMs are clocked earlier than their flip-flops, the remaining
       hold is fixed with delay cells, and the size estimate allows about
       1,000 of them.
     - sign-off timing at slow and fast
   * - R2-1
     - A line reset alone in mid-frame restarted line_rx while the deframer
       kept its word count, so the words after the reset could be written to
       the wrong channels.
     - serious
     - Every line reset returns the deframer to hunt. It discards every word
       until the next lrx_sof and takes that word as word 0 at once.
     - reset_line
   * - R2-2
     - The state and counter SRAMs were never initialized, so after power-up
       the framer, filter and pacer started from random state and the
       counters from random counts.
     - serious
     - A zero pass over every word (256 addresses, 260 cycles) after every core reset and every MBIST run, and
       re-initialization of the channel's framer, justification and pacing
       words on a mode change. Zero is the start state of every word.
     - reset_core, config, mbist
   * - R2-3
     - After a reset or an underrun the transmit FIFO was empty and the
       positioner waited for 40 words before it started a sweep, so nothing
       could ever fill the FIFO and the line never restarted.
     - serious
     - The first sweep after any reset or underrun starts without the
       40-word condition. The line side discards up to the next word 0 and
       waits for 48 words.
     - underrun, reset_line
   * - R2-4
     - After an uncorrectable overhead the deframer kept the previous Cn and
       phase, so a VC-12 channel got a false client frame start from the old
       phase.
     - minor
     - Only the previous Cn is kept. The container gives no frame start,
       starts are predicted by counting the frame length from the last valid
       start, and the next valid phase resynchronizes them.
     - overhead
   * - R2-5
     - No rule said what a store does when a byte would take its fill above
       64, so the writer could overwrite unread bytes and the phase could
       point at the wrong byte.
     - serious
     - Alarm and count, empty the channel's store, and refill before
       reading resumes at a container boundary, with the phase worked out
       again from the new pointers. Ingress resumes at a fill of 20 (R2-7)
       and egress at 32. The rule holds in both directions.
     - overflow
   * - R2-6
     - An all-zero overhead, as a dead or idle line sends, is one bit away
       from a valid overhead on slots 37 and 38 (Cn 8 and 1), and on slot 61
       at larger channel counts, so single-bit correction turned it into a
       container of data.
     - minor
     - An overhead received with word 0 and the CRC byte both zero is
       uncorrectable, whatever its syndrome.
     - overhead (all-zero overheads on slots 37, 38 and 61)
   * - R2-7
     - With the ingress set point raised to 40 (above VC-12's nominal 35) and
       reading resumed only at the set point, a flushed VC-12 channel samples
       about 35 and then about 70 bytes, so it overflows again at every
       attempt and never carries data. Found by probing the overflow path with
       a tampered store, not by a run of the twelve.
     - serious
     - After a flush, ingress reading resumes at the first sweep that samples
       a fill of at least 20 bytes, below the 25 that the slowest client (T1)
       brings in one frame. The filter then raises the fill to 40.
     - overflow: VC-12 channel 2 bursts until its store is flushed, then
       runs at its own rate, reads again at a fill of about 36 and does not
       overflow again. With the refill level set back to 40 in a copy of the
       RTL the run fails with fills of about 36 and then about 70.
   * - I-1
     - The flow timed every routed net with the kit's nominal RC in both
       corners, while sign-off times slow with capacitance times 1.12 and
       fast times 0.88. The flow read setup +0.520 ns where sign-off read
       +0.062 ns on the same database, and the repair margins grew to hide it.
     - serious
     - Every estimate and extraction of the flow takes sign-off's corner
       scale and the LEF's via resistance, and margins are 0.1 ns of setup
       and 0.03 ns of hold.
     - rc_correlation: 40 endpoints equal to the picosecond on the trial
       third ECO database; release_1_1: ``make correlation`` in make
       signoff, 40 of 40 endpoints equal to sign-off's
   * - I-2
     - The core_clk tree hung every clock gate at leaf depth and built its
       registers' subtrees below, so register arrivals at slow spread from
       2.83 to 4.30 ns and port register skew in the scan modes was 1.74 ns.
     - serious
     - Trunk buffers every 400 um, the pad net buffered, wide leaves split,
       late gated branches and the test muxes' inputs moved up the tree to
       trunk taps, the SRAM clock pins ahead of every register.
     - fourth_flow: func within 0.32 ns of the mean, insertion 2.88 ns;
       release_1_1 (``make clock-spread``, routed extraction): func within
       0.40 ns, scan modes 0.436 ns under the mean, insertion 2.77 ns;
       port register skew passes
   * - I-3
     - 2P SRAM B_DOUT nets loaded their pins over 64 fF, and SRAM A_BM and
       B_MEN inputs, driven by small gates from 200 um away, missed their
       0.595 ns slew limit.
     - serious
     - A fixed buffer in front of every SRAM signal pin before placement,
       20% slew and capacitance margins in repair from placement on, and no
       buf_1 among repair cells.
     - fifth_flow: the ECO on the extracted wires found 17 slew and 15
       capacitance misses and repaired them; release_1_1: sign-off's
       electrical check passes at every corner
   * - I-4
     - The worst setup path (config_port fetch_index to staged_crc, an
       a221oi_1 driving 113 fF) came from config_port's queue and CRC logic
       spread over the core.
     - minor
     - Read again in the new flow: a fresh global route of the repaired
       database read -1.061 ns on fetch_index[1] to staged_crc[1], an
       o21ai_1 driving 202 fF round the SRAM band. The ECO on the
       extracted wires took setup to +0.134 ns. No placement or RTL change
       yet.
     - release_1_1: setup +0.027 ns at slow; the worst path is now
       justification sample_channel[0] to filter_fill[6], which crosses
       the core twice. Keeping the unit's cells together was not tried
       (open)
   * - I-5
     - Sign-off's routing check counts the bond pads on TopMetal2 against
       the Metal5 limit and fails on any padded layout.
     - minor
     - A pending row marked as a tool item, and the project's own check of
       signal wiring on Metal1 to Metal5.
     - ``make signal-layers`` (passes on release_1_1) and ``make
       check-cases`` (fails on a wire on TopMetal1); sign-off 1.6d still
       counts the bond pads
   * - I-6
     - A clean rebuild took more than one session: detailed route 2 h 50 min
       in 22 passes with 27,094 violations after the first, mostly on
       Metal2 in the centre, then two ECO rounds and sign-off.
     - serious
     - One ECO stage in two sessions (func repair, then test-mode hold
       repair and the route), and the tree without its double-spacing
       rule. The placement of the crowded centre is unchanged.
     - fifth_flow: global route 6 min without overflow, detailed route
       0 violations after 8 passes in 39 min; release_1_1: 0 violations
       after 6 passes in 25 min, make signoff 3 h 13 min
   * - I-7
     - The north and south VSS pads' straps stopped at the VDD ring, so they
       fed the core only through the pad rails and carried 8.1% and 10.6%
       of the VSS current.
     - minor
     - A TopMetal1 strap under the VDD ring and a TopVia2 array into the
       VSS ring at each of the two pads.
     - grid report (``make grid-report``); release_1_1: VSS pads carry
       16.7 to 32.3%
   * - I-8
     - Verilator turns the kit flop primitive's clock rows into blocking
       assignments, so the SRAM models sample after the edge and the
       netlist BIST fails with the kit's cell models.
     - minor
     - BIST on the netlist runs in Icarus with the kit's models, and in
       Verilator with Liberty models.
     - ``make mbist-gate-icarus`` and ``make mbist-gate-broken``

   * - I-9
     - The tree builder gave 634 clock nets a double-spacing rule, and
       global route could not remove its overflow (stopped after 45
       minutes).
     - serious
     - The tree is built without the rule.
     - fifth_flow: zero overflow in 2 min 13 s on the same database
   * - I-10
     - Placement estimates draw clock nets straight through the SRAM band
       across the core's middle. Gates whose registers lie on both sides
       of a memory were routed round it, and the config_port queue entries
       came 1.3 ns late at global route.
     - serious
     - A copy of each such gate for each side of the memory row, and the
       tree balanced and repaired on global-route parasitics.
     - fifth_flow: func registers within 0.38 ns of the mean at slow on
       the global route's parasitics, insertion 2.81 ns
   * - I-11
     - The configuration slot accepts up to floor(P / 8) packets (49 at 48
       channels) where the interface specification allows
       min(37, floor(P / 8)).
     - minor
     - The deframer and config_port compare the count with
       K = min(37, floor(P / 8)), so a slot with 38 or more packets is
       rejected.
     - packets: a slot with a good overhead and count 38 is answered by
       nothing and adds one to PACKET_ERRORS
   * - I-12
     - The tree builder leaves out the buffers of H-tree levels shorter than
       its buffer distance, so two tree roots drove 16 level-4 buffers
       against the Liberty fanout limit of 8.
     - minor
     - Every clock net over 8 loads is split by place, with a copy of its
       buffer where the parent net has room and a buffer a level down
       elsewhere.
     - sixth_flow and release_1_1: sign-off's fanout items pass (worst
       fanout 7)
   * - I-13
     - 41 register clock pins over 150 ps of slew at typical: tck leaf
       buffers 300 um and more from their registers, a register hung on a
       1,288 um net of tree buffers, an SRAM clock pin on a copy placed by
       the macro's centre, and row clock gates driving a register directly.
     - minor
     - Slew repaired at the driver on global-route parasitics, leaves split
       to 150 um whatever their parent's load, and a macro pin taken at its
       own place.
     - sixth_flow and release_1_1: no register clock pin over 150 ps at
       typical (worst 103.6 ps)
   * - I-14
     - The ECO routes the nets it changed in a fuller layout than the first
       route, and one enable net came back from 240 to 300 fF of wire
       (308.8 fF against 300) with nothing judging it again.
     - minor
     - A changed net whose standard-cell driver carries more than 70% of
       its load limit gets a buffer beside the driver.
     - sixth_flow and release_1_1: the ECO buffered 6 such nets, and
       sign-off's capacitance items pass
   * - I-15
     - In shift and capture the TAP's registers are clocked 0.546 ns before
       the core_clk mean at slow, against the 0.5 ns spread, and some SRAM
       clock pins come after the earliest register.
     - minor
     - Sign-off's port register skew passes in both modes. In the sixth
       flow's trials the TAP registers came 0.445 and 0.436 ns under the
       mean, within the spread; SRAM pins still come up to 80 ps after the
       earliest register.
     - release_1_1: ``make clock-spread`` passes (TAP registers 0.436 ns
       under the mean, SRAM pins ahead of the mean); SRAM pins up to 80 ps
       after the earliest register stay open
   * - I-16
     - The listed weakness of three unpredicted starts in one store window
       loses the middle start, not the third as the specification said.
     - minor
     - The deframer now queues every start of the bytes in the egress
       store, three deep (I-23).
     - workload: the phase injection step
   * - I-17
     - Release 1.1's clock tree took 4,156 buffers for 13,013 registers,
       3,851 of them buf_16, and 37.19 mW of the 90.30 mW at the workload;
       the gated registers sat under 2,481 tree buffers, three registers to
       a buffer, and core_clk's latest register came at 2.77 ns at slow.
     - minor
     - The two lowest levels are built from the placement: leaf buffers
       sized by their group's span over groups of 8 registers, a copy of
       each clock gate beside every three of its leaf buffers, level-1
       buf_8 over the free leaves, and the tree builder's H-tree above,
       without dummy loads; the test clock muxes' core_clk inputs are hung
       by arrival.
     - release_1_3: 2,907 clock buffers, signoff clocks and electrical
       pass (the gate copies' enable nets repaired at the tree stage, tdo's
       clock inverter at level 1); open: make clock-spread, whose latest
       SRAM pin comes after the register mean
   * - I-18
     - Release 1.1's setup margin was 27 ps. On the release 1.2 candidate
       the 50 worst setup paths at slow are deframer internal (28),
       justification to positioner (12), justification internal (4) and
       six others, 23 cells long of which 10 are buffers.
     - minor
     - Open. Slew is held to 1.2 ns through the ECO and the repair margin
       is 0.2 ns. Each of the two ECO rounds repairs in passes, timing the
       nets it changes on a global route of them; a region for the
       justification registers and fanout trees by place for the select
       nets were tried and not kept.
     - release_1_3: setup +0.046 ns at slow, against the goal of 0.15 ns
       (deframer write_address_6 to word0_5); release_1_4: -0.308 ns
       (justification sample_channel[4] to filter_fill[6]), with three
       nets of the path estimated at a third to a half of their extracted
       load; release_1_5: +0.133 ns after the first ECO round, +0.067 ns
       after the second (deframer write_address_6[0] to a channel_rows[10]
       gate copy's enable)
   * - I-19
     - 18,589 of release 1.1's 77,570 placed cells were buffers outside
       the clock trees; repair_design built the 13,700-load scan enable
       tree itself (2,402 buffers) and repaired slew to 0.6 ns at
       placement (3,527 wire buffers).
     - minor
     - The scan enable and core reset trees are built by place, and the
       placement repairs slew to 1.2 ns, half the Liberty limit.
     - release_1_2 candidate: 14,135 buffers outside the clock trees,
       13,189 buffers at placement against 16,933, the placement stage in
       12 min against 41 min; the 1.2 ns limit is the likely cause of the
       setup miss
   * - I-20
     - The ring has one IOVDD and IOVSS pair for 29 outputs, of which 18
       30 mA line transmit outputs can switch on one lrx_clk edge.
     - minor
     - The integration notes give the count per edge and say that no
       simultaneous switching analysis was made.
     - integration notes, Supplies: counts from the pad order view; no
       simulation
   * - I-21
     - An E1 or T1 channel compared CRC-4 or CRC-6 at a frame that began at
       a misplaced mark, so an errored block with a stray mark on its last
       frame raised a CRC event.
     - minor
     - The E1 and T1 compares leave out a frame that begins at a misplaced
       mark, as the VC-12 compare did.
     - framing: channels 10 (E1) and 11 (T1), C3 or C4 inverted and a
       stray mark on the frame before the compare
   * - I-22
     - A channel in mode 0 counted uncorrectable overheads in its slot and
       raised CHANNEL_ALARM bit 3.
     - minor
     - The deframer forms the overhead event and the alarm bit only for an
       enabled channel, and the alarm reads 0 while the channel is off.
     - overhead: channels 6 to 11 off, with two-bit errors, all-zero
       overheads and Cn 65 in their slots
   * - I-23
     - Frame starts of bytes already in the egress store left without
       tout_sync after a TRIB_RESET, a LINE_RESET or a return to hunt,
       since the pacer marked them by a byte count that those events
       cleared, and the deframer held two pending starts per channel.
     - minor
     - The deframer counts flen bytes from every start as it writes the
       store and queues each start it writes, three deep per channel. The
       pacer marks the first queued start. The queue is kept across a
       tributary reset, a line gap and a mode change.
     - reset_trib and reset_line: E1, T1 and VC-12 on channels 8 to 47,
       with starts named by a phase and counted from one. Every stored
       start that leaves after TRIB_RESET, LINE_RESET or a return to hunt
       is marked, at least four of them VC-12 at each event. No byte
       written after a return to hunt is marked before the first start
       that a phase names
   * - I-24
     - A round whose tributary sync slot was missing lost all its bytes,
       because trib_rx's slot count rested after slot NCH until the next
       sync slot.
     - minor
     - The count wraps to slot 0 after slot NCH, and only the first sync
       slot after a reset starts it.
     - workload: one to three rounds at a time sent without their sync
       slot, six times
   * - I-25
     - scan_en was held constant by case analysis in every view, so its
       fall before the capture pulse and its hold at the scan flops and
       clock gate test enables were never timed.
     - minor
     - The test views give scan_en the tester's input budget (1.0 to
       10.0 ns against core_clk), the shift view holds it at 1 and the
       capture view leaves it free.
     - release_1_3: signoff slack and sdc in capture
   * - I-26
     - The north and south core rings, two 10 um TopMetal2 lines 4.0 um
       apart over the whole side, broke TM2.bR (5.0 um beside a line wider
       than 5.0 um over a run of more than 50 um). Neither sign-off's drc
       nor the kit's deck reports the rule: the deck's check is shielded by
       its own wide part and finds nothing.
     - serious
     - The rings are 5.0 um apart, the VDD pad joints follow the ring
       settings and keep 5.0 um from a TopMetal2 shape of the other net
       that runs beside them over 50 um, and ``make wide-space`` measures
       the rule on the final GDS.
     - wide_space: the grid stage of the old grid shows the two markers,
       the new one none; release_1_6: ``make wide-space`` passes on the
       final GDS; ``make check-cases`` (fails on two 10 um lines 4.0 um
       apart)
