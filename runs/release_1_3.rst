Release 1.3: make signoff from a clean checkout
===============================================

Release 1.3 is the design as built by ``make signoff NUM_CORES=10
SIGNOFF_CORES=10`` in a fresh clone of commit ed6235d, with ``build/`` as
an empty link, started at 20:11:47. It is the first layout of the mended
RTL (``functional_fixes.rst``) and of the test views that time scan_en.
Before the ECO stage ran, the clone was fast-forwarded to commit 5c86083,
whose only change to the build is the ECO script's pad filter (below), so
every stage's inputs are those of 5c86083. Every figure below comes from
this run unless a row names another.

The whole ``signoff run --record`` had not ended when this record was
committed: drc, goals and record were still running after 80 minutes, and
the figures of ``runs/signoff.csv`` are not renewed. Of the checks that had
ended, 25 pass, routing is open on its tool item and ir stopped with an
error (below). By the goals' own figures the run fails: die area and setup
slack miss their goals.

Flow changes
------------

The release 1.2 candidate (``release_1_2.rst``) missed setup by 0.306 ns,
the slew of 98 gate-copy scan enable pins and tdo's port register skew.
Its causes and the changes made for them:

- The tree stage ran repair_design under the case analysis of scan_en and
  test_mode, so the gate copies' shared scan enable and enable nets were
  left alone. The stage now lifts that case analysis for repair_design,
  as placement does. On the trial below the stage read -3.540 ns before
  its repair and buffered 302 nets with 687 buffers.
- tdo's register takes the falling edge through a clock inverter, which
  the tree hung on a tck leaf buffer as a level-0 load. A clock inverter
  is now a level-1 load, beside the leaf buffers' inputs.
- The placement's slew limit of 1.2 ns was not held after placement, so
  global route and the ECO accepted small gates on long wires up to the
  Liberty limit less 20%. The limit is now held at the tree stage, at
  global route and in the ECO's func session, where the ECO also buffers
  every driver still over it (``flow/5_4_eco.tcl``). A pad's output is
  left out of that list: on the trial the first version stopped at
  tout_data[6] (RSZ-3002).
- The repair margins are the sign-off goals plus a stage's loss: setup
  0.2 ns and hold 0.05 ns (``flow/lodestar/setup.tcl``), against 0.1 and
  0.03 ns before, which could not reach the goals of 0.15 and 0.03 ns.

Trials
------

Both trials ran at 5 threads on the RTL of commit f1534cf (before the
frame-start queue), from one synthesis and grid.

=======================================  ==============  ==============
Stage, setup WNS at slow (ns)            A: flow above   B: A + fanout
                                                         trees by place
=======================================  ==============  ==============
placement (ideal clocks)                 +0.131          +0.129
clock tree, after repair                 +0.214          +0.205
global route, after repair               -0.150          -0.308
buffers at global route                  16,565          18,128
detailed route, extracted                -3.087
ECO func session, estimated              -0.027
=======================================  ==============  ==============

Trial B also built the trees of the 108 signal nets with more than 64
loads by place (``buffer_high_fanout_nets 64``), mostly the channel select
lines of the justification, positioner and FIFO read muxes. It cost 1,563
buffers and read 0.158 ns worse at global route, so it was not kept.
Trial A's worst extracted path, justification sample_channel[5] to
filter_fill[6], ran through an xor2_1 driving 246 fF (3.128 ns of slew)
and an a21oi_2 driving 242 fF, nets that global route had read at about
half that load; its launch register came at 3.004 ns and its capture
register at 2.183 ns. The ECO's func session buffered both drivers and
read -0.027 ns after them. Trial A was stopped in the ECO's test session.

Wall time
---------

Stage times are taken from the times at which each stage wrote its
database. Trial A (5 threads) ran beside the rebuild until 21:52, CI runs
at 3 and 4 threads from 20:10 to 21:20 and from 22:35, and testbench work
throughout, so the times are those of a loaded machine.

=======================================  ============  ===============================================
Step                                     Time          Result
=======================================  ============  ===============================================
synthesis, constraints, floorplan, grid  2 min 48 s    94,132 cells after synthesis
placement and scan stitching             9 min 38 s    70,538 cells, setup +0.033 ns (ideal clocks)
clock tree                               10 min 12 s   setup -4.765 ns before repair (the gate copies'
                                                       enable and scan enable nets), +0.204 ns after,
                                                       hold +0.050 ns
test-mode hold                           5 min 38 s    hold +0.050 ns in test mode, with scan_en timed
global route                             6 min 46 s    no overflow; setup +0.208 ns at the end of repair,
                                                       -0.390 ns after the incremental route closed
route preparation                        7 min 20 s    setup +0.747 ns and hold +0.032 ns in test mode
detailed route                           45 min 10 s   35,866 violations after pass 0, 0 after pass 7
extraction, report, ECO func session     8 min 24 s    setup -1.378 ns and hold -0.016 ns extracted;
                                                       12 drivers over 1.2 ns buffered, 177 cells
                                                       added, +0.137 ns and +0.050 ns estimated after
ECO test session                         1 h 10 min    no test-mode hold repair needed; route of the
                                                       changes (5,222 violations to 0 in 5 passes),
                                                       antenna rounds (89, 18, 2, then 0)
final database and GDS                   9 min 2 s
=======================================  ============  ===============================================

The rebuild from an empty build folder to GDS took 2 h 56 min at 10
threads (20:11:47 to 23:07:35). Global route read 0.6 ns worse once its
incremental route closed than at the end of its repair. Detailed route then
lengthened the justification's select and filter nets further, as in
trial A, and the ECO's func session recovered them.

Sign-off
--------

Slack passes all 84 items, in every mode and corner, with scan_en timed in
capture. Clocks (32 items), electrical (37), antenna, LVS (27 items),
equivalence, the RTL proof, gate simulation, the bench, coverage and
mutants pass. Routing fails only its top_layer item, the tool row of
``signoff/pending`` (65 nets above Metal5, every one a bond pad).

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  bench        18 of 18 items passed, 157 s
   PASS  antenna      1 of 1 items passed, 167 s
   PASS  grid         11 of 11 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  crossings    16 of 16 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 417 s
   PASS  electrical   37 of 37 items passed, 428 s
   PASS  corners      18 of 18 items passed, 459 s
   PASS  slack        84 of 84 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 956 s
   PASS  constrained  33 of 33 items passed, 961 s
   PASS  clocks       32 of 32 items passed, 961 s
   PASS  sdc          41 of 41 items passed, 963 s
   PASS  power        5 of 5 items passed, 1072 s
   ERROR ir           0 of 2 items passed, 1073 s
   PASS  macros       15 of 15 items passed, 1079 s
   OPEN  routing      5 of 6 items passed, 1633 s
   PASS  gatesim      24 of 24 items passed, 1726 s
   PASS  rtl          6 of 6 items passed, 2915 s
   PASS  lvs          27 of 27 items passed, 3153 s
   PASS  mutants      2 of 2 items passed, 3390 s
   (drc, goals and record still running at the time of writing)

The IR drop check stopped on its source points. The floorplan stage sized
the core from the synthesized cell area, 1,268,676 um2 for the mended RTL
against 1,175,766 um2 for the frozen one, so the core grew to 2,037.60 x
2,041.20 um and the die to 2,802 um. The pad ring moved with it: the east
VDD pad's TopMetal2 strap now runs at y = 1,344.89 to 1,354.89 um, and the
source point of the sign-off configuration lies at y = 1,339.89 um, on the
strap of the frozen outline. The same growth misses the die area goal
(7,851,204 um2 against 7,579,009 um2). Commit ca5cef2 keeps the frozen
outline (``flow/lodestar/floorplan.tcl`` stops on any other die); its
floorplan and grid give the frozen core at (381.12, 381.78) um and a
2,753 um die, with the VDD straps on the west, south and north source
points. Release 1.3 was not laid out again.

Project checks
--------------

These ran on release 1.3's final database beside the sign-off run, some by
their make targets in a copy of the build folder and some by their scripts
directly, as each table row says.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
utilization (``scripts/utilization``)  76,420 standard cells (1,587,175 um2), 830 antenna cells,
                                       utilization 59.88%, 18,948 buffers of which 2,907 in clock
                                       trees, 14,245 flip-flops, 1,291 clock gates
signal layers                          pass: 76,936 routed signal and clock nets on Metal1 to
                                       Metal5, 65 port nets on their own pads
clock report, slow, on sign-off's      func and mbist: registers 2.160 to 2.973 ns (mean 2.493),
extraction                             SRAM pins 2.097 to 2.529 ns; shift and capture: registers
                                       2.160 to 3.279 ns (mean 2.511)
clock spread                           FAIL in all four modes: the latest SRAM pin (2.529 ns) is
                                       not before the register mean, and in shift and capture the
                                       latest register is 0.768 ns over the mean (3.279 ns of
                                       insertion)
hand-off views (``make handoff``)      pass
scan shift (``make scan-shift``)       pass on every chain, and ``make scan-shift-broken`` fails
                                       as it must
BIST on the netlist                    ``make mbist-gate`` (the bench's mbist run, Liberty models,
                                       Verilator) and ``make mbist-gate-icarus`` (status 001
                                       through the TAP after 91.4 us) pass
=====================================  ==========================================================

The clock report here read sign-off's slow extraction
(``parasitics/slow_1p08V_125C.spef``), where ``make clock-report`` reads
the flow's own extraction of the ECO database.

Timing
------

===========  =====================  =====================  =====================
Mode         setup WNS slow (ns)    setup WNS fast (ns)    hold WNS fast (ns)
===========  =====================  =====================  =====================
func         +0.046                 +0.710                 +0.045
mbist        +0.046                 +0.710                 +0.045
shift        +1.622                 +6.297                 +0.045
capture      +1.622                 +6.297                 +0.045
===========  =====================  =====================  =====================

Setup at typical is +0.538 ns in func and mbist. The figures are the least
slack in each of sign-off's setup and hold reports
(``timing/MODE/CORNER/setup.rpt``). The worst setup paths start at the
deframer's write_address_6 and end at word0_5, resume_wait and the clock
gates of the channel rows, whose select trees span the north half of the
core. Shift and capture setup fell from +2.510 ns in release 1.1 to
+1.622 ns, now that scan_en's 10 ns input budget is timed.

Goals and misses
----------------

=====================  ============  ==============================================================
Goal                   Limit         Release 1.3
=====================  ============  ==============================================================
setup_slack_ns         0.15          +0.046 (missed)
hold_slack_ns          0.03          +0.045
power_mw               81            78.63 (the sum of sign-off's instance power at the workload)
die_area_um2           7,579,009     7,851,204 (missed: the core was sized from the mended RTL)
bench_full_rate_pct    100           100
=====================  ============  ==============================================================

The setup goal has now had four attempts, each aimed at a cause read from
the paths:

=====================================================  =======================================
Attempt                                                Result
=====================================================  =======================================
placement slew limit 1.2 ns (release 1.2 candidate)    -0.306 ns at sign-off
justification registers in a placement region          -2.850 ns at placement, not kept
fanout trees by place for the 108 select nets          -0.308 ns at global route against
(trial B)                                              -0.150 ns, not kept
slew held to 1.2 ns through the ECO, repair margin     +0.046 ns at sign-off
0.2 ns (release 1.3)
=====================================================  =======================================

The best figure, +0.046 ns, is listed in ``signoff/pending``. Two causes
remain. The deframer's and the justification's select nets fan out over
half the core, so their trees are deep and their cells far apart, and the
leaves under the gate copies come late: on trial A the justification's
latest leaves, behind one gate copy, clocked registers at 3.0 ns against a
mean of 2.47 ns, and the worst paths launched there and captured at
registers clocked near 2.1 ns.

The make clock-spread check fails (above). The hand-off views, scan shift
and the other project checks are in the table above; those not in it had
not ended when this record was written.
