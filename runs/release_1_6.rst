Release 1.6: the core rings 5.0 um apart, rebuilt from an empty folder
======================================================================

Release 1.6 is the head's RTL, constraints and flow at commit eac6720,
whose only change to the layout against release 1.5 is the grid stage: the
two core rings are 5.0 um apart instead of 4.0 um, as the kit's rule TM2.bR
asks on TopMetal2 (``wide_space.rst``). Since the grid stage feeds every
later one, the release was rebuilt from an empty build folder: ``make
signoff NUM_CORES=8 SIGNOFF_CORES=12`` in a fresh clone of eac6720 with the
signoff lock beside it, from 10:28:13. Every figure below comes from this
run unless a row names another.

The sign-off run (signoff 1.6d, from 13:59:03 to 14:33:43, 34 min 40 s)
ends SIGNOFF OPEN: 27 checks pass, and two items fail under their rows of
``signoff/pending``, the routing check's tool item and the setup goal.
Setup holds in every mode and corner, +0.110 ns at slow in func and mbist,
and misses the project's goal of +0.15 ns. Hold is +0.044 ns at fast.

The project's TopMetal2 check (``make wide-space``, commit 1c4f9a0, run by
hand on this GDS since the clone's ``make signoff`` predates it) finds no
marker: 382 merged TopMetal2 polygons, 262 wide parts, and 33 pairs under
5.0 um with a projection over 50 um, the 33 VDD and VSS pairs of 4 um
TopMetal2 straps 4 um apart. The kit's
``run_drc.py --table=topmetal2`` with its recommended rules also passes on
this GDS (57 s), as it did on the layout with the old rings.

Build
-----

===========================  ============  ==================================================
Step                         Wall time     Result
===========================  ============  ==================================================
synthesis, constraints,      2 min 39 s    the frozen core and the 2,753 um die
floorplan, grid
placement and scan           7 min 11 s    setup -0.217 ns (ideal clocks)
stitching
clock tree                   8 min 6 s     setup -4.772 ns before repair, +0.211 ns after,
                                           hold +0.050 ns
test-mode hold               5 min 16 s    hold +0.050 ns in test mode
global route                 6 min 20 s    no overflow; setup -0.371 ns at the end of the
                                           stage
route preparation            5 min 44 s
detailed route               42 min 4 s    36,076 violations after pass 0, 0 after pass 6;
                                           setup -2.004 ns extracted, hold -0.016 ns
ECO round 1, func            16 min 18 s   5 passes (below), 249 cells added
ECO round 1, test            48 min 10 s   3 cells from test-mode hold repair, route of the
                                           changes, antenna rounds (112, 8, then 0);
                                           setup +0.081 ns and hold +0.044 ns extracted
ECO round 2, func            16 min 10 s   5 passes, 42 cells added
ECO round 2, test            40 min 26 s   2 cells from test-mode hold repair, antenna
                                           rounds (12, 3, then 0)
final database and GDS       8 min 48 s
===========================  ============  ==================================================

The rebuild took 3 h 31 min to GDS (10:28:13 to 13:59:03) with CI at 4
threads beside it until 11:30, and 4 h 6 min to the end of the sign-off
run. The whole ``make signoff``, with the hand-off views and the project's
scripts after the sign-off run, ended at 15:08:21, after 4 h 40 min
(target 5.5 h), with 15 of its 16 steps passed and clock-spread failed
(below).

From the clock tree on the figures differ from release 1.4's stages
(+0.143 ns after the tree's repair there, -1.884 ns after the detailed
route), although the inputs of those stages differ only in the ring and
the placement reads the same setup figure. The cause was not looked into.

======================================  ===========  ===========
Setup at slow (ns)                      Round 1      Round 2
======================================  ===========  ===========
routed input, extracted                 -2.004       +0.081
pass 1, estimates scaled by 1.00        -0.318       -0.371
pass 2 (1.23 in round 1, 1.08 in 2)     -0.012       -0.172
pass 3 (1.22, 1.09)                     +0.170       -0.163
pass 4 (1.21, 1.09)                     +0.165       +0.079
pass 5 (1.22, 1.09)                     +0.156       +0.188
after the route of the changes,         +0.081       +0.110 (sign-off)
extracted
======================================  ===========  ===========

As in release 1.5, the passes do not improve steadily, and the global
route reads the changed nets lighter than the extraction: round 1's last
pass read +0.156 ns and its extraction +0.081 ns, round 2's +0.188 ns and
+0.110 ns. Round 2 ended above round 1 this time.

Layout
------

.. image:: release_1_6.png
   :width: 400

Sign-off
--------

Every check passes but two items, each under its pending row: routing's
top_layer (65 nets above Metal5, every one a bond pad, the tool row) and
the setup goal (+0.110 ns against 0.15 ns). DRC passes on the kit's main
and density rules; the 866 Pad.fR markers where the kit's bond pads meet
their I/O cells are noted and not counted. The extra rules were not run
(``decks.extra_rules = false``).

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        18 of 18 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  grid         11 of 11 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  crossings    16 of 16 items passed, 290 s
   PASS  macros       15 of 15 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 333 s
   PASS  electrical   37 of 37 items passed, 343 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  corners      18 of 18 items passed, 368 s
   PASS  slack        84 of 84 items passed, 375 s
   PASS  exceptions   3 of 3 items passed, 508 s
   PASS  clocks       32 of 32 items passed, 510 s
   PASS  constrained  33 of 33 items passed, 510 s
   PASS  sdc          41 of 41 items passed, 511 s
   PASS  power        5 of 5 items passed, 1040 s
   OPEN  routing      5 of 6 items passed, 1113 s
   PASS  gatesim      24 of 24 items passed, 1289 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  rtl          6 of 6 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  mutants      2 of 2 items passed, 1827 s
   PASS  lvs          27 of 27 items passed, 2077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lodestar (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

The figures it wrote to ``runs/signoff.csv``: setup slack +0.110126 ns,
hold slack +0.044442 ns, power 78.993 mW (typical, func, the workload),
cell area 1,599,200 um2, wire length 6,200,020 um, die area 7,579,009 um2.
IR drop is 0.41% on VDD (4.87 mV) and 0.34% on VSS (4.11 mV). Coverage is
99.18% of lines and 98.23% of branches, and the mutants check catches 26
of 30 in the full draw and 16 of 20 in the control draw, the same four
survivors in each as in release 1.5. The pending row of the setup goal
that the run read still gave release 1.5's figures; it was renewed after
the run.

Timing
------

===========  =====================  =====================  =====================
Mode         setup WNS slow (ns)    setup WNS typical      hold WNS fast (ns)
===========  =====================  =====================  =====================
func         +0.110                 +0.591                 +0.044
mbist        +0.110                 +0.591                 +0.044
shift        +1.776                 +4.809                 +0.044
capture      +1.776                 +4.809                 +0.044
===========  =====================  =====================  =====================

The figures are the least slack in each of sign-off's setup and hold
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). The worst
setup path at slow starts at deframer write_address_6[2] and ends at the
enable of channel_rows[1]'s gate copy 224 (+0.110 ns); the store writer's
look_fill[6] follows at +0.144 ns, and the same row's gate and gate copy
229 at +0.230 and +0.231 ns. The worst hold path at fast runs from the
pacer's odd_capture[28] to the egress odd BIST engine's dout_captured[4].

Project checks
--------------

``make signoff`` ran these after the sign-off run, one after another;
``make wide-space`` ran by hand (above). Current density also ran in a
copy of the build folder beside them, with the same result; the rest of
that copy's run was stopped once ``make signoff`` had ended.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
TopMetal2 space (``make wide-space``)  pass, no marker (above)
hand-off views (``make handoff``)      pass
scan shift                             pass on all 8 chains (1,780 or 1,781 flops each, 0
                                       mismatches)
scan shift on a broken chain           fails as it must: chain 0 one cycle short
BIST on the netlist                    pass in Verilator with Liberty models; status 001 through
                                       the TAP in Icarus with the kit's models after 91.4 us; the
                                       broken copy fails as it must (status 00b)
current density                        pass: worst Metal1 rail at 33.6% (VSS) and 31.0% (VDD) of
                                       the DC limit at 1.25 times the workload current, against
                                       70%; no segment or via over
grid report                            pass: drop at 1.25 times the workload 0.507% on VDD and
                                       0.428% on VSS
clock spread                           fails, as on release 1.4: func and mbist registers 2.204
                                       to 2.948 ns (mean 2.547) with the latest SRAM pin at
                                       2.553 ns, not before the mean; shift and capture
                                       registers up to 3.584 ns, 1.004 ns over the mean and over
                                       3.0 ns of insertion
utilization (``scripts/utilization``)  76,833 standard cells (1,594,899 um2), 790 antenna cells,
                                       utilization 63.01%, 19,360 buffers of which 2,902 in clock
                                       trees, 14,245 flip-flops, 1,292 clock gates
signal layers                          pass: 77,349 routed signal and clock nets on Metal1 to
                                       Metal5, 65 port nets on their own pads
flow and sign-off timing side by side  40 of 40 endpoints equal (20 worst setup at slow, 20
                                       worst hold at fast; largest difference 0.000 ns)
four-state check                       pass: no unknown control or data value and no nonzero
                                       output in reset
=====================================  ==========================================================

Not checked or not met
----------------------

* The setup goal: +0.110 ns against 0.15 ns at slow (above, and the
  pending row).
* The clock spread (above): the tree is built as in release 1.4, whose
  spread also failed.
* The kit's extra DRC rules were not run on release 1.6. They passed on
  release 1.4's database (``release_1_4.rst``).
* The kit's other recommended rules (Pad.aR to Pad.gR, MIM.gR and the
  npn13G2 rules) were not run; ``make wide-space`` measures TM2.bR only.
* The SDF gate simulations were not run on release 1.6.
