Mutant proofs
=============

Sign-off's mutation check leaves mutants 1, 5, 17, 27, 90 and 105 as
survivors, and the mutant survivors record argues from the RTL that none of
them reaches a pin. We started formal proofs of those arguments with
SymbiYosys on the frozen RTL. The mutated RTL is written at run time by
``scripts/mutant_proofs/mutate.py`` into the build folder, and
``scripts/mutant_proofs/miter.py`` writes a miter of the original module
(gold) and its mutant (gate) on the same inputs. The miter asserts every
output equal and every state bit of the two copies equal, which makes it
inductive, and includes a hand-written file with the assumptions and the
outputs and registers that the mutant may change.

The kit's clock gating cell (sg13g2_slgcp_1) has a UDP latch that yosys
cannot read, so ``formal_cells.v`` models it as in the kit's Verilog: a latch
open while CLK is low on GATE | SCE, and GCLK = CLK & latch. Every proof runs
with ``multiclock on``, so the gated clocks and the asynchronous resets are
modelled as they are and the clock is a free input.

Results
-------

=============  ==============  ================================  =========
Mutant         Level           Engine                            Result
=============  ==============  ================================  =========
1              deframer        smtbmc yices, k-induction, 4      PROVEN
1 (reader)     pacer           none                              not run
90             framer_monitor  none                              not run
5              async_fifo      none                              not run
17, 27         lodestar_core   none                              not run
105            state_init      none (not equivalent)             left out
110 (bad)      deframer        smtbmc yices, k-induction, 4      UNDECIDED
=============  ==============  ================================  =========

Mutant 1 in the deframer
------------------------

The deframer miter (NCH = 48, as lodestar_core sets it) asserts all outputs
equal except bit 254 of next_start, which is first_address[6] of row 31 and
must be equal whenever bit 255 (first_valid of row 31) is set. The free
registers are first_address[6] of row 31, equal while first_valid is set,
and newest_address_3 and newest_gap_4 of the count check, equal while
newest_valid_3 and newest_valid_4 are set. The only assumptions are:

* rst_n is low in the first step, because lodestar_core feeds the deframer
  core_rst_n, which core_reset_sync holds low while rst_n is low;
* clk is low in the first step, so that the clock gate latches of both
  copies start open and alike, as they are one latch on the chip.

The first induction attempt failed on newest_address_3, in an unreachable
state with two bits of select_2 set, where another row's valid flag was
ORed onto row 31's address. select_2 is decoded from slot_index, so we added
the assertion that at most one bit of select_2 is set, and the proof closed:

::

   SBY 14:10:17 [deframer] summary: successful proof by k-induction.
   SBY 14:10:17 [deframer] DONE (PASS, rc=0)

The proof took 7 min 46 s of wall time on one core for the induction and one
for the base case. Note that this proves the deframer half of the argument.
The mutant does change next_start at the deframer's pins while first_valid
is 0, and the pacer side (start_hit_4 reads next_start_3[6:0] only with
next_start_3[7]) has no proof yet.

Bad input
---------

Mutant 110, which sign-off's workload run catches, makes start_drop set
first_valid of row 16 instead of clearing it. Run through the same deframer
proof with ``scripts/mutant_proofs/run.sh --broken``, it fails:

::

   mutant 110 (caught, expected FAILED): UNDECIDED, the induction does not close in 65 s: deframer_miter._witness_.check_10898 at deframer_miter.sv:266.9-266.89

The runner exits 1. The base case at depth 4 is too short to fill the
pipeline up to a start_drop, so the result reads UNDECIDED from the
induction step rather than FAILED with a trace from reset. Either way the
runner fails, but a deeper base case run would be needed to show a trace.

What failed or went unchecked
-----------------------------

* Only the deframer half of mutant 1 is proven. The pacer half, mutant 90
  (framer_monitor, with init_active rising only while its rst_n is low and
  test_mode low), mutant 5 (async_fifo with both resets asserted together,
  and line_tx using head only while empty is 0) and mutants 17 and 27 have
  no proof. ``run.sh`` prints each of them as FAILED and exits 1.
* The formal model of sg13g2_slgcp_1 was written from the kit's Verilog and
  was not checked against it.
* The bad-input run ends UNDECIDED, not FAILED, as explained above.

Commands
--------

::

   scripts/mutant_proofs/run.sh build/mutant_proofs
   scripts/mutant_proofs/run.sh --broken build/mutant_proofs

The first figure for mutant 1 (7 min 46 s) comes from ``sby -f
deframer.sby`` in the build folder, with the same files that ``run.sh``
writes. The whole ``run.sh`` then ran once at commit 7cf2b49, beside a
CI run on the same machine, in 10 min 35 s, and exited 1:

::

   mutant 1, deframer: PROVEN by k-induction (smtbmc yices, depth 4) in 634 s
   mutant 1, pacer side: FAILED, no proof written yet (next_start address read while its valid bit is 0)
   mutant 90: FAILED, no proof written yet
   mutant 5: FAILED, no proof written yet
   mutants 17 and 27: FAILED, not attempted
