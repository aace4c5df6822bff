Release 1.5: the ECO repairs in passes timed on a global route
==============================================================

Release 1.5 is release 1.4's placement, clock tree and detailed route with
the ECO of commit 5166caa. Up to the detailed route every stage has the
same inputs at that commit as in release 1.4, and the content stamps
matched, so ``make build/lodestar/6_final.gds NUM_CORES=8`` in a fresh
clone went on from a copy of release 1.4's build folder up to
``5_3_route`` and ran both ECO rounds, the final database and the GDS.
Before sign-off the clone was fast-forwarded to commit e669f82, which
changes only the testbench, documents and the sign-off configuration (the
kit's extra DRC rules are left out, as at a release of over 10,000 cells).
Every figure below comes from this run unless a row names another.

Sign-off (signoff 1.6d, ``make signoff SIGNOFF_STEPS="signoff-run ..."``
with 12 cores, from 13:05:56, 54 min) ends SIGNOFF OPEN: 27 checks pass,
and two items fail under their rows of ``signoff/pending``, the routing
check's tool item and the setup goal. Setup holds in every mode and
corner, +0.067 ns at slow in func and mbist, and misses the project's goal
of +0.15 ns.

The ECO
-------

Release 1.4's first ECO session repaired setup to +0.221 ns in its own
view and read -0.499 ns when its changes were timed again. Two faults of
the session caused most of that.

* Reading a SPEF file replaces the whole annotation of its corner,
  estimates too. The session read the extraction again after it had
  buffered slow drivers and after its last global route, so every net it
  had changed was left with its pins' load alone. The changed nets are now
  estimated again one by one after each read.
* Placement estimates draw a net straight across the SRAM rows, which the
  router goes round. On release 1.4's final database the 25 nets behind the
  ECO's drive buffers were extracted at a median 2.4 times their placement
  estimate. The worst path's net of fanout6465, from (802, 977) to
  (877, 1208) um across the justification and pacing state memories, was
  estimated at 66 fF and extracted at 238 fF.

The func session now repairs in passes. Each pass repairs, legalizes the
new and resized cells, takes out the wires of the changed nets, routes the
design globally, and merges the global route's parasitics of the changed
nets into the extraction of the others, in one SPEF file per corner. The
next pass scales the placement estimates of the nets it changes by the
third quartile of global route over placement among the changed nets of
30 fF and more. The passes stop once setup holds the 0.2 ns repair margin
on that view, or after five. Setup repair removes no buffer, since a
removed buffer joins two routed nets into one that a pass can time only
from placement.

======================================  ===========  ==========================
Setup at slow (ns)                      Round 1      Round 2
======================================  ===========  ==========================
routed input, extracted                 -1.884       +0.133
pass 1, estimates scaled by 1.00        -0.221       +0.067
pass 2 (1.28 in round 1, 1.08 in 2)     -0.072       +0.153
pass 3 (1.27, 1.08)                     +0.172       +0.143
pass 4 (1.25, 1.08)                     +0.102       +0.220, margin held
pass 5 (1.28)                           +0.080
after the route of the changes,         +0.133       +0.067 (sign-off)
extracted
======================================  ===========  ==========================

The passes do not improve steadily. In round 1 passes 4 and 5 lost
0.092 ns against pass 3, and in round 2 pass 1 read +0.067 ns from an
input of +0.133 ns. A pass cannot be undone, so a session keeps its last
state. The global route still reads some changed nets light: round 2's
last pass read +0.220 ns, and its routed and extracted database +0.067 ns.
Its worst path runs through fanout13587, a buf_2 that round 2 added, which
drives 280 fF at a 0.89 ns slew on the extraction. As in release 1.4, the
second round ended below the first (+0.133 ns).

Layout
------

============================  ============  ==================================================
Step                          Wall time     Result
============================  ============  ==================================================
synthesis to detailed route   release 1.4   the same stages, inputs and databases as release
                                            1.4: 1 h 21 min there, setup -1.884 ns extracted
ECO round 1, func             27 min 12 s   5 passes, 265 cells added, hold +0.050 ns
ECO round 1, test             1 h 37 min    4 cells from test-mode hold repair, route of
                                            the changes, antenna rounds (95, 10, 5, then
                                            12 nets left); setup +0.133 ns and hold
                                            +0.045 ns extracted
ECO round 2, func             18 min 39 s   4 passes, 37 cells added
ECO round 2, test             59 min 12 s   no test-mode change, antenna rounds (15, 2, then 0)
final database and GDS        10 min 23 s
============================  ============  ==================================================

The ECOs and the GDS took 3 h 36 min (09:29:29 to 13:05:42), with a
placement and clock trial at 4 threads beside them. With release 1.4's
1 h 21 min to the detailed route, a rebuild to GDS would take about
4 h 57 min by this sum; it was not run from an empty build folder.

Sign-off
--------

Every check passes but two items, each under its pending row: routing's
top_layer (65 nets above Metal5, every one a bond pad, the tool row) and
the setup goal (+0.067 ns against 0.15 ns). DRC passes on the kit's main
and density rules; the 866 Pad.fR markers where the kit's bond pads meet
their I/O cells are noted and not counted.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    3 of 3 items passed, 111 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  bench        18 of 18 items passed, 148 s
   PASS  antenna      1 of 1 items passed, 239 s
   PASS  grid         11 of 11 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  macros       15 of 15 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 489 s
   PASS  crossings    16 of 16 items passed, 490 s
   PASS  electrical   37 of 37 items passed, 496 s
   PASS  corners      18 of 18 items passed, 521 s
   PASS  slack        84 of 84 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 533 s
   PASS  exceptions   3 of 3 items passed, 716 s
   PASS  constrained  33 of 33 items passed, 719 s
   PASS  clocks       32 of 32 items passed, 719 s
   PASS  sdc          41 of 41 items passed, 720 s
   PASS  power        5 of 5 items passed, 1389 s
   OPEN  routing      5 of 6 items passed, 1747 s
   PASS  gatesim      24 of 24 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 1973 s
   PASS  rtl          6 of 6 items passed, 2689 s
   PASS  mutants      2 of 2 items passed, 2882 s
   PASS  drc          3 of 3 items passed, 3003 s
   PASS  lvs          27 of 27 items passed, 3244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lodestar (not signed off): 27 passed; open: routing, goals

The figures it wrote to ``runs/signoff.csv``: setup slack +0.066771 ns,
hold slack +0.050476 ns, power 78.997 mW (typical, func, the workload),
cell area 1,597,701 um2, wire length 6,191,154 um, die area 7,579,009 um2.
IR drop is 0.42% on VDD (5.07 mV) and 0.34% on VSS (4.06 mV). Coverage is
99.18% of lines and 98.23% of branches, and the mutants check catches 26
of 30 in the full draw and 16 of 20 in the control draw, the same four
survivors in each as in release 1.4. The pending row of the setup goal
that the run read still gave release 1.4's figures; it was renewed after
the run.

Timing
------

===========  =====================  =====================  =====================
Mode         setup WNS slow (ns)    setup WNS typical      hold WNS fast (ns)
===========  =====================  =====================  =====================
func         +0.067                 +0.599                 +0.051
mbist        +0.067                 +0.599                 +0.051
shift        +1.652                 +4.723                 +0.051
capture      +1.652                 +4.723                 +0.051
===========  =====================  =====================  =====================

The figures are the least slack in each of sign-off's setup and hold
reports (``timing/MODE/CORNER/setup.rpt``). The worst setup paths at slow
all start at deframer write_address_6[0] and end at the enables of
channel_rows[10]'s gate copies 115 to 117 (+0.067 to +0.094 ns) and at
count_lost[28] (+0.124 ns). The store writer's look_fill[6] follows at
+0.188 ns. The justification paths that failed in release 1.4 are no
longer among them.

Project checks
--------------

These ran on release 1.5's final database beside the sign-off run, the
``make`` targets in a copy of the build folder at a lower priority, and
utilization and signal layers by their scripts on the same database.
Those marked as not ended were still running when this record was
committed.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
utilization (``scripts/utilization``)  76,740 standard cells (1,593,292 um2), 810 antenna cells,
                                       utilization 62.96%, 19,267 buffers of which 2,901 in clock
                                       trees, 14,245 flip-flops, 1,292 clock gates
signal layers                          pass: 77,256 routed signal and clock nets on Metal1 to
                                       Metal5, 65 port nets on their own pads
hand-off views (``make handoff``)      pass
scan shift                             ``make scan-shift`` passes on every chain
scan shift on a broken chain, BIST on  not ended at writing
the netlist, clock report and spread,
four-state check
current density, grid report, flow     not ended at writing
and sign-off timing side by side
=====================================  ==========================================================


Not checked or not met
----------------------

* The setup goal: +0.067 ns against 0.15 ns at slow (above, and the
  pending row).
* Release 1.5 was not rebuilt from an empty build folder (see the top of
  this record), so the rebuild-time target was not measured; by the sum of
  its stages a rebuild to GDS takes about 4 h 57 min, and the sign-off run
  54 min more.
* The kit's extra DRC rules were not run on release 1.5. They passed on
  release 1.4's database (``release_1_4.rst``).
* The clock tree is release 1.4's, whose clock spread failed (registers
  2.238 to 3.038 ns in func at slow). The clock report and spread of
  release 1.5 had not ended at writing.
* The SDF gate simulations were not run on release 1.5.
* A trial on release 1.4's placement moved 83 late gated branches one
  level up the core_clk tree after it is routed globally (branch
  clock-balance, commit 413da3a). Its latest register clock arrival at
  slow came down from 3.016 to 2.899 ns, and the detailed route's
  extracted setup from -1.884 to -1.385 ns before any ECO. It was not laid
  out further, and is not in this release.

