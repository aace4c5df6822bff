Third route
===========

The run of the frozen RTL (d435bf0) with the flow of c0503bd: port budgets
counted from the clock pins, clock buffers that the tree builder put over
a macro moved to the macro's edge on their loads' side, and slew,
capacitance and setup repair at global route beside hold repair. Threads:
12 to placement, 14 from the tree on. Timing is core_clk at the slow corner
as in the table of runs, hold over both corners. The first session ended
after detailed route; the run was then repeated from synthesis on a new
machine with the same commit, through the ECO stage, the GDS and a whole
sign-off run (below).

=====================================  ==========  ==========  =========  =========
Stage                                  Setup WNS   Setup TNS   Hold WNS   Cells
=====================================  ==========  ==========  =========  =========
placement, ideal clocks                +0.277      0           not rep.   66,458
clock tree, 1 ns setup margin          +0.641      0           +0.050     71,598
test-mode hold at the tree             test mode   test mode   -1.516     71,802
                                                               +0.027
global route, before repair            -0.700      -8.1        -1.346     71,802
global route, after repair             -0.322      -4.3        +0.002     73,070
route preparation, test-mode hold      test mode   test mode   -0.422     73,281
                                                               +0.021
=====================================  ==========  ==========  =========  =========

Placement is the same as the second route's (same RTL and placement
inputs). At the tree stage lrx_clk hold read -0.032 ns: with the budgets
counted from the pin, the tree's insertion delay now lies inside the input
paths, and global route's hold repair brought lrx_clk to +0.054 ns.

Clock buffers over macros
-------------------------

The tree stage logged::

    [WARNING CTS-0128] -obstruction_aware is obsolete.
    Clock buffers moved off macros to their loads' side: 65

The tree builder's own obstruction handling (now always on) still left 65
buffers over macros, which the new step moved before legalization. The
hold paths between config_port's queue entries still read -0.22 ns at the
fast corner in a probe on the global route database (global route
parasitics, before the ECO): the gate of queue entry 15 drives 0.120 pF
with 314 ps of slew, and two of its tree's nets carry 0.27 and 0.31 pF.
The registers of one queue entry are spread widely, so the gated trees stay
long. The tree's clock-pin slew at the registers on that path was 57 ps.
Whether sign-off's typical clock-pin slew limit of 150 ps now holds was not
judged, since no sign-off run reached this database.

Global route repair
-------------------

repair_design found 15 slew and 3 capacitance violations and inserted 24
buffers in 18 nets. Setup repair resized 23 cells and reached +0.256 ns
against its 0.3 ns margin (worst config_port staged_crc[4]). Hold repair
then inserted 281 buffers for 1,245 endpoints (worst -1.346 ns at
config_port queue entry 15's scan input), after which setup read
-0.322 ns (TNS -4.3 ns) once the new cells were legalized and routed.
Global route had no overflow after 6 extra iterations; the global route
stage took 6 minutes in all.

Route preparation inserted test-mode hold repair (worst before
core.trib_rx.bus_data[5], a tin_data input in test mode), 237 antenna
diodes in three rounds, 130 jumpers and 138,837 fillers.

Detailed route
--------------

Detailed route with 14 threads had passed its eighth pass with 92
violations after 42 minutes when the first record was written (passes 0
to 7: 27,094, 12,287, 11,202, 978, 314, 182, 111 and 92 violations). It
went on after that record landed and ended with 0 violations after 22
passes (about 1 hour 30 minutes in all). check_antennas then reported 46
pin violations. The separate extraction (extract.tcl, the kit's nominal
rules) and report_routed.tcl read core_clk setup -0.688 ns (TNS -22.5 ns)
at the slow corner and hold -0.071 ns. That session ended before the ECO
stage ran, and the machine was replaced, so the run was repeated from
synthesis in the next session (below).

The continuous-integration run on a clean clone of c0503bd passed (6 of 6
steps, with signoff --early passing sdc, constrained and exceptions on the
placed database).

Repeat on a new machine
-----------------------

The flow was run again from synthesis with ``make route NUM_CORES=14`` at
the same commit. Every stage figure up to route preparation came out the
same as in the table above (global route after repair -0.322 ns, TNS
-4.277 ns, hold +0.002 ns).

Clock-pin slew at the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on the tree database (slow corner, placement parasitics,
propagated clocks) read the slew at all 13,025 register clock pins: 76
were over 150 ps, worst 284 ps at ``core.line_tx.ltx_data[14]``. Its clock
path shows where the edge is lost::

     Fanout   Cap    Slew   Delay    Time   Description
          5  0.212  0.063   0.163   1.958 ^ clkbuf_4_1_0_core.line_reset_sync.clk/X (sg13g2_buf_16)
                    0.284   0.144   2.102 ^ core.line_tx.ltx_data[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The leaf buffer's own edge is 63 ps; the wire of 0.21 pF to five sinks
beside the line transmit pads takes it to 284 ps. The tree builder sizes
its leaf clusters by sink count, so where one clock's registers lie far
apart (the output registers beside their pads, config_port's queue
entries, which account for 71 of the 76 pins) a leaf buffer drives sinks
up to 130 um and more away; queue entry 11's leaf nets span about 140 by
65 um each.

The fix is a step of the ECO stage, ``split_slow_clock_nets``
(``flow/lodestar/clock_split.tcl``): each register clock pin over the limit
seeds a group of the leaf net's sinks within 60 um, and a copy of the leaf
buffer is placed at the group's centre, driven from the same upstream net
as the original so that the group keeps its number of tree levels (or
from the original, where the upstream net has no room under the fanout
limit of 8). On the tree database at a limit of 130 ps it made 63 copies
on 21 nets; after legalization no clock pin was over 150 ps, worst
129 ps (same probe). The ECO uses the same 130 ps limit at the slow
corner, against sign-off's 150 ps at typical, since the split nets are
timed on placement estimates until they are routed.

A trial of the ECO script on the route preparation database (no detailed
routes, placement parasitics, stopped before detailed route) stopped in
repair_design with::

    [ERROR EST-0104] inconsistent parasitics state

The estimator holds the nets that the split changed outside the resizer,
and the resizer refuses to start while any are pending. The ECO now loads
its parasitics again after the split (placement estimates, then the
routed SPEF per corner), and the trial then ran through repair, hold
repair and legalization. In that trial repair_design reported 21 fanout
violations: the resizer counts antenna diodes as loads, which sign-off
leaves out, and put sg13g2_buf_1 fanout buffers on those nets.

Detailed route of the repeat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed route ended with 0 violations after 22 passes in 2 hours 13
minutes (14 threads; the first session's took about 1 hour 30), and
check_antennas reported 45 nets and 46 pins over the ratio. The separate
extraction read the same figures as the first session's: core_clk setup
-0.688 ns (TNS -22.5 ns) and hold -0.071 ns (TNS -0.53 ns).

ECO
~~~

``make eco NUM_CORES=14`` ran the rewritten ECO stage on this routed
database for the first time. It took 74 minutes:

====================================  ===================================================
Step                                  Result
====================================  ===================================================
figures on the extracted parasitics   setup -0.688 ns (TNS -22.5), hold -0.071 ns
clock split (130 ps at slow)          85 leaf nets with slow clock pins, 214 buffer copies
repair_design                         8 slew, 4 capacitance and 21 fanout violations
                                      (diodes counted as loads); 32 buffers in 33 nets,
                                      2 cells resized
setup repair, 0.15 ns margin          130 endpoints; 33 cells resized, 6 buffers;
                                      reached +0.151 ns against the margin
hold repair                           128 endpoints, 122 buffers, reached +0.050 ns
legalization and reroute              374 cells added, 357 nets' wires taken out
detailed route                        0 violations after 7 passes (8,040 after the
                                      first), 33 minutes
antenna round 1                       54 nets over the ratio; 79 diodes; detailed route
                                      0 violations after 7 passes, 25 minutes
antenna round 2                       0 nets over the ratio
fillers                               138,105
====================================  ===================================================

The stage's separate extraction and report then read:

=====================================  ==========  ==========  =========  =========  ===========
Stage                                  Setup WNS   Setup TNS   Hold WNS   Cells      Area (um2)
=====================================  ==========  ==========  =========  =========  ===========
detailed route, extracted              -0.688      -22.5       -0.071     73,281     1,502,637
ECO, extracted                         -0.431      -1.8        -0.148     73,655     1,514,893
=====================================  ==========  ==========  =========  =========  ===========

Setup improved by 0.26 ns but stayed short of the 0.15 ns margin that the
repair had reached, and hold got worse. A probe on the ECO database with
its extraction (fast corner) shows the worst hold path::

     Cap    Slew   Delay    Time   Description
    0.351  0.033   0.081   1.120 ^ clkbuf_0_core.store_writer.channel_row[40].row_clock/X (sg13g2_buf_16)
    0.005  0.027   0.359   1.478 ^ clkbuf_split_193/X (sg13g2_buf_16)
           0.027   0.000   1.479 ^ core.store_writer.channel_row[40].bsm[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    ...
                          -0.148   slack (VIOLATED)

The capture register's clock comes through a split copy that hangs on its
gated tree's first net. The copy sits beside its far group, so that net
now carries 0.351 pF, and the wire to the copy's input adds about 0.28 ns
at the fast corner. The hold repair had timed the split nets on placement
estimates, which do not show this wire's resistance. All six core_clk hold
paths under zero in that report (-0.148 to -0.110 ns) end at store_writer
and config_port registers behind split copies. The clock split therefore needs either its
copies placed where the upstream wire stays short, or a second repair round
on the extraction of the ECO's own routes; neither was run in this session.

GDS
~~~

``make gds`` wrote the final database and the GDS from the ECO database in
7 minutes 26 seconds. The layout picture is ``third_route.png``.

Sign-off run
------------

The whole ``signoff run signoff/lodestar.toml -j 10 --record`` (signoff
1.6d) on this GDS and final database, started beside a continuous-
integration run of the same commit:

=============  ==============================================================
Check          Result
=============  ==============================================================
lock, design,  pass
size,
structure,
bench,
placement,
grid, equiv,
coverage,
crossings,
parasitics,
macros,
corners,
exceptions,
constrained,
gatesim,
power, rtl,
mutants
lvs            pass (27 items; SRAMs, pads and I/O fillers as black boxes)
drc            not finished when this record was written: the density deck
               and the extra decks ran first, and the kit's main deck began
               68 minutes into the run
antenna        no net over the ratio; failed only on its stale pending row
               (the second route's 44 nets), since removed
sdc            every item passed; failed only on its stale pending row (the
               port budgets), since removed
ir             within the limit (the ir step's logs: 0.30% worst drop on VDD,
               0.39% on VSS); failed only on its stale pending row, since
               removed
routing        no router violation, open or short; 65 nets above Metal5,
               the ports on the bond pads (TopMetal2)
slack          setup -0.946 ns at slow in func and mbist (30 endpoints, TNS
               -10.0 ns, worst config_port fetch_index[0] to staged_crc[2]);
               hold -0.128 ns at fast (19 endpoints), -0.087 ns at typical
               (9), -0.026 ns at slow (1) in every mode, worst
               store_writer channel_row[8].bsm[2] to channel_row[40].bsm[7]
electrical     slew over the limit on 34 pins at slow (worst wire1874/A,
               3.379 ns against 2.507), capacitance on 14 (worst
               fanout17022/X, 410 fF against 300)
clocks         clock-pin slew at typical passes; port_skew in shift and
               capture at slow 1.730 ns against 1.2 ns (99 of 12,923 port
               registers, latest config_port queue_entries[14].data[21])
=============  ==============================================================

Of the 34 slew pins, 18 are on the nets of two sg13g2_buf_1 fanout
buffers (fanout17022, fanout17037) that the ECO's repair_design inserted,
where it counted antenna diodes as loads; the same two buffers give the
two worst capacitance misses. The others are the long nets of two weak
gates (_098734_, an o21ai_1 that drives wire1874, and _105779_, a nor2_1
that drives the gate of store_writer channel_row[46]), SRAM address, mask
and enable inputs, and 2P SRAM B_DOUT outputs up to 77 fF against 64. The
worst hold paths are those of the probe above, behind clkbuf_split
copies. Setup at sign-off reads 0.5 ns worse than the flow's extraction
(-0.431 ns): sign-off times the slow corner with the maximum RC, the
nominal capacitance times 1.12.

The mutation test passed with survivors noted: four in the whole draw
(deframer first_address bit 6 on start_drop, the line transmit FIFO's
storage, pacer_event_held and the core reset synchronizer's second stage,
the last three never reset) and three in the control-logic draw.

The project's own scripts on the same database: ``make current-density``
judged 471,522 metal segments and 39,196 via arrays with no segment over
the limit (worst Metal1 rail segment at 40.9% of the 70% limit, worst
via TopVia1 at 4.6%, with currents times 1.25); ``make clock-report`` on
placement estimates read core_clk arrivals of 2.384 to 4.154 ns at slow
(spread 1.770 ns, SRAM pins 0.156 ns) and 1.266 to 2.311 ns at fast;
``make utilization`` read 60.90% (73,655 cells, 1,514,893 um2, 3,408
clock buffers, 307 clock gates); ``scripts/scan_shift.sh`` passed on all
8 chains of the final netlist (13,012 scan flops, one lockup latch) in 10
minutes; ``make handoff`` wrote the GDS, LEF, netlists, pad order, SDC per
mode and Liberty and SPEF per corner in 10 minutes. The run's power
figures and full record are in its report.json, which is written when the
run ends; the power check passed and full_rate_pct read 100.0 in the bench
step.
