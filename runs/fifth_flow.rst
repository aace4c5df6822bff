Fifth flow: global route and the tree on routed wires
=====================================================

The fourth flow trial stopped at global route (``fourth_flow.rst``). We
looked for the cause there, on that trial's placement, and then ran the
tree and global route stages again three times from the same placement
in scratch folders, before starting the build from them. RTL d435bf0,
slow corner with maximum RC for setup, both corners for hold. Stage
figures are from ``report_figures`` (``flow/common.tcl``).

Global route did not converge
-----------------------------

The tree builder gave 634 clock nets its double-spacing rule
(``CTS_NDR_0``): the root net of every subtree and the gated clock nets
of config_port, deframer, positioner, pacer and store_writer. With the
rule global route removed the overflow of a few clock nets only by
dropping it (GRT-0273) and was stopped after 45 minutes. On the same
database with the rule taken off every net::

    [INFO GRT-0096] Final congestion report:
    Metal2          556928        207697           37.29%             0 /  0 /  0
    Metal3          869459        304869           35.06%             0 /  0 /  0
    Total          3691229        774769           20.99%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:13

The tree is now built with ``-apply_ndr none``. The wider spacing would
only lower the clock nets' coupling, and sign-off judges slew and skew on
the extracted wires in any case.

The repair after global route, which had taken 60 minutes for 19,000 of
76,295 nets in the fourth trial, took 16 s on this route (2 slew
violations), and setup repair 20 s. We did not find why the earlier run
was slow; it ran on a route that still had overflow and the rule.

We also tried the global-route adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, which move vertical wire from Metal2 to Metal4.
After 50 extra iterations (21 minutes) 2 overflows were left on Metal4,
so ``flow/lodestar/route.tcl`` keeps 0.5, 0.4, 0.1 and 0.15.

The tree came late at global route
----------------------------------

With the routes in place the first read gave setup -1.79 ns and hold
-1.29 ns before repair, where the tree stage had read +0.063 and +0.030
on placement estimates. We compared every clock net's capacitance at
placement with the global route's: 156 tree nets came out more than
30 fF heavier. The worst were the output nets of the config_port queue
entry gates, estimated at 32 to 37 fF and routed at 114 to 181 fF. The
entry gates stand in the pocket above framer_state, and each entry's 53
registers lie above and below that memory (x 1,625 to 2,152 um, y 790 to
1,365 um). The SRAM band across the middle of the core lets vertical
wires through only in its gaps, so the net from entry 9's gate to its
tree root, 111 um apart, was routed east along the memory, round its end
beside the core edge and back, about 800 um. Placement estimates draw it
straight through the macro.

Two changes in ``flow/lodestar/clock.tcl`` follow from that.

* Every clock gate whose registers lie on both sides of an SRAM row gets a
  copy for each side, at that group's centre (372 copies of 191 gates).
  The tree builder then builds each side's subtree where its registers
  are.
* The gated branches, the test muxes and the SRAM clock pins are balanced
  on global-route parasitics. The tree is routed once after it is built,
  and the moves are made inside an incremental global route, so after
  each round the moved cells are legalized and their nets routed again.
  The repairs of the tree and test-hold stages read the same parasitics.

Two smaller changes came with them. Tap nets from a trunk driver to SRAM
clock pins more than 250 um away get a buf_16 beside the pins (a tap net
on the third placement had 357 ps of slew at typical), and clock buffers
left without loads are removed.

We also tried splitting each gate's registers into groups of at most
250 um span as well. That made 1,463 copies and added 213,000 um2 before
repair, and setup after the global-route repair was worse (-0.584 ns), so
it was dropped.

============================  ====================  ====================  ====================
Stage (slow setup, min hold)  balanced on routes    and copies, 250 um    and copies by side
============================  ====================  ====================  ====================
tree, before repair           -1.576 / -1.114       -4.698 / -1.167       -1.738 / -1.208
tree, after repair            +0.104 / +0.030       +0.111 / +0.030       +0.100 / +0.030
test hold, before (test)      -0.493 hold           -0.844 hold           -0.378 hold
global route, before repair   -0.298 / -0.406       -1.575 / -0.154       -0.108 / -0.222
global route, after repair    -0.421 / -0.034       -0.584 / +0.030       -0.251 / +0.032
cells after global route      76,325                81,255                76,645
cell area (um2)               1,579,833             1,789,276             1,616,962
stage times (s)               513 / 302 / 395       663 / 328 / 456       527 / 284 / 291
============================  ====================  ====================  ====================

The first column has no gate copies. The setup figures before the tree's
repair include the gate copies' enable nets, which repair_design buffers
next. The last column is what the build runs.

Clock arrival on the global route's parasitics after the tree and its
repair (last column, ``scripts/clock_report.tcl`` reading the test-hold
stage's SPEF, core_clk registers, ns):

============  =====================  =====================
Mode          slow min / mean / max  fast min / mean / max
============  =====================  =====================
func          2.056 / 2.438 / 2.813  0.941 / 1.148 / 1.484
shift         1.900 / 2.432 / 2.813  0.887 / 1.148 / 1.484
============  =====================  =====================

At slow every func register is within 0.38 ns of the mean and the
insertion is 2.81 ns. In shift the earliest registers are 0.53 ns under
the mean, 30 ps outside the 0.5 ns aim. On the first column's tree the
queue entries had reached 3.76 ns against a mean of 2.49 ns. The SRAM
clock pins read 1.80 to 2.65 ns at slow, so some of them are no longer
ahead of the earliest register.

What is still open at global route
----------------------------------

The global-route repair estimates the nets it changes from placement,
and those estimates miss the same detours. A fresh global route of the
repaired database read setup -1.061 ns, not -0.251, on the path that the
second ECO's sign-off run named too: config_port fetch_index[1] to
staged_crc[1], where an o21ai_1 drives 202 fF with a 3.0 ns edge through
a repeater that repair had placed across the band. The ECO stage repairs
on the extracted wires, which see the detour.

The build
---------

The build ran every stage from synthesis in ``build/`` with 8 threads
(``make gds``), with the flow as committed in 4e284c9. Placement on the new
grid gave the fourth trial's figures exactly, and the tree, test-hold and
global-route stages gave the last column above exactly.

=====================  ========  ============================================================
Stage                  Time      Result
=====================  ========  ============================================================
synthesis to grid      6 min
placement              29 min    70,454 cells, 1,401,954 um2, setup +0.128 ns (ideal clocks)
clock tree             9 min     372 gate copies; setup +0.100 ns, hold +0.030 ns after repair
test-mode hold         4.5 min   hold -0.378 ns in test mode before repair, +0.030 after
global route           6 min     no overflow; setup -0.251 ns and hold +0.032 ns after repair
route preparation      7 min     test-mode hold +0.014 ns; no overflow (Metal2 37.4%, Metal3 35.3%)
detailed route         49 min    35,852 violations after the first pass, 0 after the 8th
                                 (39 min in the router); 31 nets over the antenna ratio
extraction and report  2 min     setup -0.594 ns (TNS -4.86 ns), hold -0.094 ns
ECO, func session      3 min     17 slew, 8 fanout and 15 capacitance misses repaired, 783 setup
                                 endpoints and 46 hold endpoints; setup +0.134 ns, hold +0.030
                                 ns on estimates for the changed nets; 76,852 cells
ECO, test session      56 min    test-mode hold already +0.030 ns, so no buffer; detailed
                                 route of the changes in 8 min, then three antenna rounds
                                 (38, 3 and 0 nets over the ratio), fillers
final database, GDS    12 min
extraction, report     4 min     setup +0.043 ns, hold +0.030 ns on the final wires
=====================  ========  ============================================================

The router's first pass left 35,852 violations, most of them Metal2
spacing and shorts (17,011) and Metal3 (7,441), in the band gaps that the
congestion map shows (``fifth_congestion.png``). The third route had
needed 22 passes and 2 h 50 min; this one took 8 passes and 39 minutes.
Layer adjustments and tracks are the third route's. What changed on the
way is the placement (SRAM pin buffers, fourth trial), the tree, and the
spacing rule, now off the 634 tree nets. We did not route with only one of
them changed, so the share of each is not known.

.. image:: fifth_congestion.png
   :width: 400

.. image:: fifth_flow.png
   :width: 400

The final database (``make image STAGE=6_final``): cells green, SRAMs
yellow, the keep-out hatched in the northeast corner.

Sign-off
--------

A whole ``signoff run --record`` was started on this GDS at 22:21 with 10
jobs. When this record was written its timing checks had reported:

==========  ==========================  ==========================
Mode        setup WNS (ns), slow         hold WNS (ns), fast
==========  ==========================  ==========================
func        +0.043                      +0.030
mbist       +0.043                      +0.030
shift       +17.675                     +0.030
capture     +17.675                     +0.030
==========  ==========================  ==========================

All 84 slack items of the four modes and three corners pass, and the
check's one failure says that the slack row in ``signoff/pending`` has
nothing left under it, so the row was removed. The figures equal the
flow's own extraction of the ECO database to the picosecond. The
electrical check fails on two items:

* Fanout 16 against 8 at every corner on two tree root buffers,
  clkbuf_0_core.jtag_tap.status_sync.clk and the root of a justification
  gate copy. The tree builder gave each of them 16 level-4 buffers, and
  the tree stage's database already has them so.
* Capacitance 308.8 fF against 300 at slow on the nor2_2 that drives the
  enable of pacer channel_rows[4]'s gate and its two copies below the
  egress SRAM row, about 360 um away. On the first route's extraction the
  net had 240 fF of wire behind a nor2_1, and the ECO's repair sized that
  up to nor2_2. The ECO's route of the resized cell's net then gave it
  300 fF of wire, which nothing judged again before sign-off.

Slew passes in every mode and corner, and the second ECO's SRAM pin
misses are gone.

The clocks check passes port register skew in every mode and corner,
which the second ECO had missed by 0.54 ns in the scan modes. It fails on
clock-pin slew at typical: 41 of 13,013 register clock pins are over
150 ps in every mode, worst 228.6 ps at trib_tx's tout_sync register
beside the tributary output pads. The tree stage splits only leaves wider
than 300 um, and the ECO no longer has the second ECO's split of slow
leaf nets.

Routing fails only on the top-layer item that ``signoff/pending`` lists as
a tool item. Power and gate simulation passed. IR drop, DRC, LVS and the
rest had not reported.

What failed or went unchecked
-----------------------------

* These scratch runs used the fourth trial's placement on the old grid.
  The build's placement on the new grid gave the same figures (70,454
  cells, 1,401,954 um2, setup +0.128 ns), and its tree stage took the same
  moves.
* The SRAM input hold at slow is large: the 2P macro's library hold time
  on A_BIST_ADDR is 1.21 ns there, which the tree stage repairs with
  buffers.
* The config_port CRC path has not been moved or pipelined.
