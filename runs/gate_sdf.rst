Gate simulation with SDF
========================

Scan shift and the BIST through the TAP were run in Icarus 13 with the
kit's cell models and SDF written by ``scripts/write_sdf.tcl``, on the
netlist of the trial third ECO database (flow ace4ea2 with the trial's
third ECO), one CPU a run.

Icarus's SDF reader stops at an IOPATH to a bus bit such as
``A_CLK A_DOUT[0]``, and with the bit escaped it finds no matching path.
The SRAM models give one path for each whole bus
(``(posedge A_CLK *> (A_DOUT : A_DIN))``), so the scripts write an Icarus
copy of the SDF in which each bus's bit paths become one path with the
largest delays. The bits of one bus differ by at most 0.120 ns at slow
and 0.038 ns at fast. Where two pins of one cell share a net (A_CLK and
A_BIST_CLK on one clock leaf, A0 and A1 of one scan output mux), Icarus
names every path by the pin that sorts first, so the copy uses that name.
The copy keeps 144,071 cell paths and leaves out 79,642 COND paths (every
such pin pair also has a plain path), 186,657 wire delays (up to 0.410 ns
at slow) and 13,328 timing-check blocks. The wire delays are left out
because Icarus had annotated 2% of them after 14 minutes, and it runs no
timing checks in any case. In the scan runs the lockup latch's entry is
left out too, since the scan bench models the latch with a fixed delay. A run fails on any SDF message other than the 16,532 notes on
instance names that contain dots, which are still annotated.

===============================  =======  ===========  ============================================
Run                              Result   Wall time    Figures
===============================  =======  ===========  ============================================
BIST through the TAP, slow SDF   pass     34 min 34 s  status 001 after 91.4 us of 118.6 us
BIST through the TAP, fast SDF   pass     35 min 14 s  status 001 after 91.4 us of 118.6 us
scan shift, slow SDF             pass     44 min 26 s  8 chains at their own lengths, 0 mismatches
scan shift, fast SDF             not run
===============================  =======  ===========  ============================================

Before the shared-pin names were handled, both BIST runs passed the bench
and the script failed them on 11 unmatched paths, as it should.

What failed or went unchecked
-----------------------------

* Scan shift with the fast SDF was not run.
* The runs used the trial third ECO netlist, not the netlist of a clean
  rebuild.
* The kit's SRAM Liberty has no arc from A_BIST_CLK to A_DOUT, so neither
  timing analysis nor the SDF covers reads during the BIST. Where the BIST
  clock has a net of its own (framer_state port A, ingress_store_odd port
  B) those reads keep the model's 1.0 ns.
* The rule that Icarus uses the first pin name in sort order was found on
  three small cases. Where it does not hold, the run fails on the SDF
  message check.
* The scan run logged 19,745 notes that Icarus takes a multi-bit path's
  lowest bit delay, and the BIST runs none. We did not find why.

Release 1.4
-----------

The same runs were repeated on release 1.4's final netlist
(``release_1_4.rst``) by ``make gate-sdf-slow`` and ``make gate-sdf-fast``,
each in its own copy of the build folder, one CPU a run. The SDF came from
the flow's extraction of the second ECO round's database
(``5_5_eco.spef``): 150,514 cell paths kept, 83,924 conditional paths,
199,206 wire delays (up to 0.363 ns at slow) and 15,544 timing-check
blocks left out.

===============================  ======  ==========  ============================================
Run                              Result  Simulation  Figures
===============================  ======  ==========  ============================================
scan shift, slow SDF             pass    63 min      8 chains of 1,780 or 1,781 flops, 0 mismatches
scan shift, fast SDF             pass    65 min      8 chains of 1,780 or 1,781 flops, 0 mismatches
BIST through the TAP, slow SDF   pass    49 min      MBIST status 001 after 91.4 us, 0 errors in
                                                     118.6 us
BIST through the TAP, fast SDF   pass    46 min      MBIST status 001 after 91.4 us, 0 errors in
                                                     118.6 us
===============================  ======  ==========  ============================================
