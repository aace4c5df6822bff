Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is the design as built by ``make signoff NUM_CORES=8
SIGNOFF_CORES=10`` in a fresh clone of commit 6318167 (RTL d435bf0, flow
4e284c9 with the record and manifest changes of 6318167), with ``build/`` as
an empty link. The run started at 03:06 and every figure below comes from
it unless a line names another run. The flow is the fifth flow
(``fifth_flow.rst``), and every stage repeated that build's figures
exactly, down to the 35,852 router violations after the first pass.

Sign-off says **SIGNOFF OPEN**: 25 checks pass, and routing, clocks and
electrical fail only on items that ``signoff/pending`` lists. Lock, frozen,
rebuilt, levels, faults and record had nothing to judge (no lock folder
beside a fresh clone, nothing frozen, no rebuilt views, no hardened block,
no fault entries, and ``--record`` writes the record rather than comparing
it). ``runs/signoff.csv`` came out unchanged, since the figures equal the
fifth flow's run.

Wall time
---------

=======================================  ===========  ===============================================
Step                                     Time         Result
=======================================  ===========  ===============================================
synthesis, constraints, floorplan, grid  1 min 28 s   89,747 cells after synthesis
placement and scan stitching             17 min 28 s  70,454 cells, setup +0.128 ns (ideal clocks)
clock tree                               5 min 22 s   setup +0.100 ns, hold +0.030 ns
test-mode hold                           2 min 56 s   hold +0.030 ns in test mode
global route                             3 min 33 s   no overflow, setup -0.251 ns, hold +0.032 ns
route preparation                        4 min 1 s
detailed route                           27 min 18 s  35,852 violations after pass 0, 0 after pass 8
extraction and report                    1 min 22 s   setup -0.594 ns, hold -0.094 ns
ECO, func session                        2 min 41 s   setup +0.134 ns, hold +0.030 ns on estimates
ECO, test session                        32 min 25 s  route of the changes, antenna rounds (38, 3, 0)
final database and GDS                   5 min 39 s
whole ``signoff run --record``           1 h 30 min   SIGNOFF OPEN (the drc check ran 5,431 s of it)
hand-off views and own checks            34 min       14 of 15 steps pass; correlation failed (below)
=======================================  ===========  ===============================================

The rebuild from an empty build folder to GDS took 1 h 44 min and the
sign-off run 1 h 31 min. The whole ``make signoff`` ended after 3 h 49 min
(03:06 to 06:55) with ``14 passed, 1 failed``. The failed step is
``make correlation``, which could not read ``build/lodestar/5_4_eco_slow.spef``:
its target did not name the routed extraction as a prerequisite, and no
earlier step of ``make signoff`` builds it. The target now names it. Run by
hand on a copy of this build, with the extraction that the SDF step had
made, the flow's 20 worst setup endpoints at slow and 20 worst hold
endpoints at fast equal sign-off's to 0.000 ns. The machine had 15 cores
and other runs beside this one after the GDS.

Sign-off
--------

===========  =====================  =====================  =====================
Mode         setup WNS slow (ns)    setup WNS typical      hold WNS fast (ns)
===========  =====================  =====================  =====================
func         +0.043                 +0.694                 +0.030
mbist        +0.043                 +0.694                 +0.030
shift        +2.381                 +5.197                 +0.030
capture      +2.381                 +5.197                 +0.030
===========  =====================  =====================  =====================

All 84 slack items pass. Other figures of the run:

* DRC: 863 rules of the kit's decks and density, no counted marker. The
  866 Pad.fR markers where a bond pad meets its I/O cell lie inside the
  kit's cells and are not counted.
* LVS: 27 items pass, 206,174 instances, 77,437 nets and 69 ports compared,
  no open or short.
* IR drop at the workload power: 0.320% on VDD (3.84 mV) and 0.515% on VSS
  (6.18 mV), against 1.6%.
* Power on the workload run at typical: 88.66 mW (clock tree 36.88,
  pads 14.18, SRAMs 1.17, leakage 0.03 mW).
* Utilization 61.15%, 77,220 placed cells, 1,622,544 um2 of cells,
  5,766 mm of wire, 0 router violations, 0 antenna violations.
* Port register skew passes in every mode and corner (worst 0.724 ns on
  the tck port registers at slow, against 1.2 ns).
* Bench 12 of 12 runs, coverage 98.1% of lines and 96.0% of branches,
  mutants 26 of 30 and 17 of 20, gate simulation of the final netlist from
  three random starts and all ones, equivalence and RTL proofs on every
  register.

Open items, as ``signoff/pending`` lists them:

* clocks: clock-pin slew at typical over 150 ps on 41 of 13,013 register
  pins in every mode, worst 228.6 ps at trib_tx's tout_sync.
* electrical: fanout 16 against 8 on two tree root buffers at every
  corner; 308.8 fF against 300 at slow on the enable net of pacer
  channel_rows[4]'s gate and its copies.
* routing: top_layer, a tool item. The check counts the 65 bond pads on
  TopMetal2. The project's signal-layer check stands in for it and passed.

The causes and the flow changes that answer the first two are in
``sixth_flow.rst``.

Own checks on the final database
--------------------------------

``make signoff`` ran these in the clone after the sign-off run. The times
below are from a copy of the build folder, where they also ran beside the
sign-off run with the scripts of commit 6318167, and where the SDF runs,
which ``make signoff`` leaves out, ran too.

================================  ======  ===========================================================
Command                           Time    Result
================================  ======  ===========================================================
``make handoff``                  16 min  every view written; manifest names commit 6318167, clean
``make scan-shift``               7 min   all 8 chains shift through in Verilator (1,625 to 1,627
                                          flops each, 13,012 in all, and the lockup latch)
``make scan-shift-broken``        5 min   chain 0 fails one cycle short, as it must
``make mbist-gate``               3 min   bench mbist run passes, Verilator with Liberty models
``make mbist-gate-icarus``        2 min   BIST through the TAP passes, Icarus with the kit's models
``make mbist-gate-broken``        1 min   the held 2P port fails its own engine alone, as it must
``make signal-layers``            19 s    76,693 routed nets on Metal1 to Metal5, 65 pins above on
                                          their own pads
``make utilization``              5 s     22,403 buffers, 3,985 clock buffers, 13,013 flops,
                                          679 clock gates
``make x-check``                  6 s     no unknown output after reset
``make grid-report``              2 min   drop at 1.25 times the workload power 0.400% on VDD and
                                          0.644% on VSS, worst at the core centre; worst strap a
                                          Metal1 rail at 49.8% of the DC limit (VDD), worst via
                                          TopVia1 at 4.9%, worst pad strap TopMetal2 at 9.7%; VDD
                                          pads carry 20.0 to 28.4% and VSS pads 16.8 to 32.3%
``make gate-sdf-fast``            69 min  scan shift on all 8 chains and BIST through the TAP pass
                                          in Icarus with the fast SDF, the first shift run with it
``make gate-sdf-slow``            60 min  scan shift on all 8 chains and BIST through the TAP pass
                                          in Icarus with the slow SDF
================================  ======  ===========================================================

The pad tables of the integration notes were compared with the release's
pad order view: all 75 pads agree in number, side, centre, signal and
cell.

Clock arrival at the register clock pins on the routed extraction, from
``scripts/clock_report.tcl`` with the routed SPEF of each corner:

=========  =========  ==========================  ===========  ====================
Corner     Mode       core_clk registers (ns)     Mean (ns)    SRAM pins (ns)
=========  =========  ==========================  ===========  ====================
slow       func       1.981 to 2.637              2.371        1.796 to 2.372
slow       shift      1.810 to 2.637              2.356        1.796 to 2.372
fast       func       0.880 to 1.224              1.065        0.803 to 1.156
fast       shift      0.790 to 1.224              1.058        0.803 to 1.156
=========  =========  ==========================  ===========  ====================

The func registers lie within 0.39 ns of the mean at slow and the insertion
delay is 2.64 ns, against 0.5 ns and 3.0 ns. In shift and capture the TAP's
registers come 0.546 ns before the mean, 46 ps outside the 0.5 ns, and some
SRAM clock pins come after the earliest register.

What failed or went unchecked
-----------------------------

* The three open sign-off items above.
* The shift-mode spread and the late SRAM clock pins of the table above.
* The clock report that ``make signoff`` runs at this commit uses
  placement estimates. The figures above come from the later script on
  the same database.
* Mutation survivors at this commit: four in the full draw and three in
  the control draw; one of them is caught by a later testbench step
  (``mutant_survivors.rst``).
