Mutant survivors
================

Sign-off's mutation check (``signoff run --only mutants``, default draw)
passed its bars with four survivors in the full draw and three in the
control draw. We went through each survivor against the Lodestar-MAP
specification, the interface specification and the RTL. One of them
changes behaviour that the interface specification defines, and the
workload run now catches it. The other six change nothing at the pins under
the conditions that the specifications allow, so no testbench run can catch
them.

======  =======  ===============================================================  ==================
Mutant  Draw     Change                                                           Now
======  =======  ===============================================================  ==================
1       full     deframer row 31, first_address bit 6 inverted on start_drop      survives
5       full     line_tx_fifo storage never reset                                 survives
17      full     pacer_event_held in lodestar_core never reset                    survives
27      full     core_reset_sync second stage never reset                         survives
90      control  framer_monitor commit, ``~init_active`` stuck at 1               survives
99      control  deframer row 20, ``start_push & ~first_valid`` stuck at 1        caught by workload
105     control  state_init, a start loads init_address 2 instead of 0            survives
101*    control  deframer row 36, ``~start_pop`` stuck at 0 in third_kept         survives
110*    control  justification memory_men, ``init_active`` stuck at 0             survives
======  =======  ===============================================================  ==================

The two rows marked * come from a later run of the check on the RTL with the
three-entry start queue, and carry that run's numbers. The same run drew
mutants 1, 5, 17, 27 and 90 again under their old numbers, and mutant 105 as
103.

A rerun of the check with the new bench reads:

::

   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

=======  ===========  ===========
Draw     Before       After
=======  ===========  ===========
full     26 of 30     26 of 30
control  17 of 20     18 of 20
=======  ===========  ===========

The deframer's start queue
--------------------------

The deframer holds two pending frame starts per channel. A start that the
byte count from the newest entry predicts is not queued, so on a clean line
a second entry is hardly ever used, and no run brought two unpredicted
starts into one store window. With mutant 99 a push into a busy queue also
overwrites the first entry's address, so the start that was waiting is
never marked on tout.

After its full-rate window the workload run now rewrites the overhead of
three successive containers of every channel, with the CRC recomputed:
phase 0, then a start off the count (phase 16 for E1, 8 for T1 and 20 for
VC-12), then a second one at half that phase. Following the interface
specification (Containers, Phase) and the Lodestar-MAP specification
(Pacing rule), the bench expects tout_sync on both injected starts and
flen bytes after each. The phase-0 container lets the last true start leave
the egress store (about 32 bytes) before the second injected start arrives,
and the phases keep the first injected start in the store until then. The
check of tout_sync against the ingress marks ends at this point, since the
injected starts have none, and the run fails if a channel did not take both
phases.

With mutant 99 on, the workload run fails, in sign-off's rerun as in ours:

::

   ERROR egress channel 20: no tout_sync on byte 363, which starts a client frame
   ERROR egress channel 20: tout_sync on byte 374, which starts no client frame
   BENCH FAIL

With no mutant it passes from all ones, as sign-off runs it, and from two
random starts (seeds 2 and 3). Each mutant of this kind sits in one channel
row, and the step covers every row.

A first version without the phase-0 container failed with no mutant, on E1
channels 33 and 45. Their true starts fall on phase 32, the last data byte
of a container, so one was still waiting when both injected starts arrived.
The last start then replaced the second entry, and the first injected start
(byte 261 of channel 45) went out without tout_sync. That is the weakness
of three starts in one store window, which the Lodestar-MAP specification
lists (Known weaknesses), not a new fault. The start lost is the middle
one of the three, and the specification and the README now say so.

Survivors with no effect at the pins
------------------------------------

Mutant 1 flips the bit only when start_drop clears both valid flags. Every
path that sets first_valid again also loads first_address (a pop from the
second entry or the new start, a push into an empty queue from the new
start), and the pacer and the deframer's count check read the address only
with its valid flag. The flipped bit is overwritten before anything reads
it.

Mutant 5 keeps the transmit FIFO's words through a reset. Its two sides are
reset by line_core_rst_n and line_rst_n, which come from one request and
assert together. After a reset the read side takes a word only once the
write side has written it and the Gray pointer has crossed, so a word from
before the reset is never read, cleared or not.

Mutant 17 still takes ``deframer_store_event & pacer_event_pending`` on
every core_clk edge, and both are 0 while core_rst_n is low. The core reset
synchronizer holds core_rst_n low over at least one core_clk edge, so the
flop is 0 when the reset ends. Only in test_mode, where rst_n bypasses the
synchronizer, can a reset pulse fall between two edges.

Mutant 27 makes core_rst_n fall at the first core_clk edge after the request
instead of at once, and it still rises at the same edge. In that cycle the
core domain runs while the line and tributary domains and the core sides of
all four FIFOs, which have synchronizers of their own, are already in reset,
so nothing it does reaches a pin. A state memory word that it writes is
zeroed by the initialization pass after rst_n, or rewritten by the March
after the MBIST hold. In test_mode the synchronizer is bypassed.

Mutant 90 would matter only if init_active rose while a byte sat in the
framer monitor's write stage. init_active rises at rst_n, which resets the
monitor as well, and at the start of the pass after an MBIST run, one
cycle before the mapping logic leaves its reset. So commit always equals
stage_write.

Mutant 105 starts the pass after an MBIST run at address 2, which skips
addresses 0 and 1. The 64-word memories still get those words at addresses
64 and 65. Words 0 and 1 of error_counter_store (ERROR_COUNT[0][0] and
[0][1]) already hold zero, because the March C- run ends by writing and
reading zeros everywhere. What is left is a pass 2 core cycles (17 ns)
shorter, which shows only when a byte or line word arrives in that window
and is then taken instead of dropped. The specifications give the pass as
about 260 cycles and let the FIFO handshakes add a few cycles of their own,
so no check can be written from them that sees 2 cycles.

These six are arguments from the RTL. We ran no formal proof on the chip,
and sign-off's own proof left them undecided.

Two survivors of the later run
------------------------------

Mutant 101 removes the hold term of the third entry in row 36's start queue,
so third_valid stays set through an update only if that update is a push
that finds the second entry kept. The queue's flops sit behind
start_clock_gate, which opens only on a push, a pop or a start_drop, or on
scan_en. A pop moves the third entry up in both designs and a start_drop
clears all three. A push without a pop sets third_valid again whenever
second_kept is set, and a push into a full queue replaces the third entry's
address in both designs, which is the weakness the Lodestar-MAP
specification lists for a fourth start. So the two designs differ only on a
push with third_valid set and second_valid clear. That state is never
reached, because the queue fills in order from reset. A new entry goes third
only when the second is kept, and the third is kept only when the second is
too. What is left is scan_en, which opens the gate on every core_clk edge,
but the interface specification holds it at 0 in functional use, and in scan
shift the flops take the chain instead of the queue logic. A channel with
three starts in its store, as a T1 channel gets at a high egress fill,
therefore keeps its marks as before.

We checked this with a miter of the deframer and its mutant, built by the
mutant proof scripts (``scripts/mutant_proofs``) for the mutant in row 36
alone (``mutants/101.txt``). Besides the miter's own assertions that every
output and every state bit of the two copies are equal, the body
``start_queue_101.sv`` assumes reset and a low clk in the first step and
scan_en at 0 throughout, and asserts that row 36's entries fill in order.
``deframer_101.sby`` then proves it by k-induction (smtbmc yices, depth 4),
on one core for the induction:

::

   SBY 21:35:28 [deframer_101] summary: Elapsed clock time [H:MM:SS (secs)]: 0:12:05 (725)
   SBY 21:35:28 [deframer_101] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY 21:35:28 [deframer_101] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY 21:35:28 [deframer_101] summary: successful proof by k-induction.
   SBY 21:35:28 [deframer_101] DONE (PASS, rc=0)

The same miter without the scan_en assumption does not close. The induction
fails on row 36's third_valid, the bit that the mutant changes, after 208 s.
The commands, from the top of the work tree, with BUILD an empty folder:

::

   python3 scripts/mutant_proofs/mutate.py scripts/mutant_proofs/mutants/101.txt --output BUILD/deframer_mutant.v
   yosys -q -p "read_slang --top deframer -G NCH=48 scripts/mutant_proofs/formal_cells.v rtl/clock_gate.v \
       rtl/crc8_byte.v rtl/overhead_check.v rtl/deframer.v; hierarchy -top deframer; proc; flatten; \
       write_json BUILD/deframer.json"
   python3 scripts/mutant_proofs/miter.py BUILD/deframer.json deframer --gate deframer_mutant \
       --parameter NCH=48 --free row_index --free select_index --body start_queue_101.sv \
       --output BUILD/deframer_miter.sv
   cp scripts/mutant_proofs/formal_cells.v scripts/mutant_proofs/start_queue_101.sv \
       scripts/mutant_proofs/deframer_101.sby BUILD
   ln -s $PWD/rtl BUILD/rtl
   cd BUILD && sby -f deframer_101.sby

row_index and select_index, the loop variables of two always blocks, are
never reset and are read only inside their loops, so they are left free, as
in the proof of mutant 1.

Mutant 110 leaves the justification state memory disabled during the
initialization pass, so its words keep what they held before, MBIST
patterns, a previous client's filter state or power-up contents. The
Lodestar-MAP specification makes zero the start state of every state word,
but it also says that a mode change and mode 0 clear both I and R, and the
RTL writes the whole word as zero then, the refill flag included. Every
initialization pass follows a reset of the core domain, by rst_n or by the
MBIST hold, and that reset sets every channel's effective mode to off. The
sweep is held off until the pass ends, and it visits every channel in each
frame. At a channel's first visit after the pass, its requested mode is
either off, or differs from the effective mode, which is a mode change. In
both cases the count is 0, the phase is 0 because it must not exceed the
count, the flush comes from the mode change and the store's flush request
alone, and the word is written back as zero. The word read at that visit
reaches nothing, so from the first sweep on the memory holds exactly what it
would have held with the pass. Words 48 to 63 are never read, and MBIST
writes every word before it reads it. Only in test_mode is the MBIST hold
kept from resetting the core, and the interface specification holds
test_mode at 0 in functional use.

Each of the two mutations was also applied by hand to a copy of the RTL,
mutant 101 in every row and mutant 110 as the memory_men input alone, and
``tb/run.sh`` passed all twelve runs on both copies, as on the RTL itself.

Bench time
----------

Sign-off's bench check (``signoff run --only bench``, two runs at a time)
reads 90 s for the twelve runs before the change and 95 s after it. For a
closer look the two benches were built as sign-off builds them and run one
after the other, run by run, on two CPUs of a shared machine.

==============  ===============  ===============  =======================
Runs            Before (wall)    After (wall)     Simulated time
==============  ===============  ===============  =======================
workload        7.7 s            10.6 s           1,642 us, now 2,210 us
all twelve      78.7 s           76.1 s           workload only changed
==============  ===============  ===============  =======================

The other eleven runs simulate exactly the same time as before, and their
wall times moved by up to 1.4 s between the two passes with the load of the
machine. The firm figure is the 568 us that the workload run adds, which
costs 2 to 3 s at the bench's 200 to 290 us per second. ``tb/run.sh`` read
68.2 s before and 57.3 s after, and sign-off's runs with no mutant, two at
a time, added up to 83.5 s before (workload 8.4 s) and 105.6 s after
(workload 12.8 s), all at different loads of the machine.

What failed or went unchecked
-----------------------------

* Eight survivors stay, with no test, for the reasons above.
* The argument for mutant 110 has no proof, and the proof for mutant 101
  is not part of ``scripts/mutant_proofs/run.sh``.
* The new step ran on the RTL only. Gate simulation on the synthesized and
  final netlists was not run, because this work tree had no netlist.
* The arguments for the six survivors of the first run were not checked
  by a proof.
