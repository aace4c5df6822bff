Second ECO round and metal fill
===============================

The third route (RTL d435bf0) after its first ECO, carried on with the flow
of ace4ea2: a second ECO round on the first ECO's own extraction
(``flow/5_5_eco.tcl``), and metal fill between the wires in the GDS
(``flow/gds.py``). Both answer the whole sign-off run of the first ECO
(``third_route.rst``). Threads: 10 for the ECO. Timing is core_clk at the
slow corner as in the table of runs, hold over both corners.

Second ECO round
----------------

The first ECO had timed the nets that it changed on placement estimates.
Its clock buffer copies hang on upstream wires that read about 0.28 ns
longer at fast once routed, and hold at their registers failed; its
repair_design had also counted antenna diodes as loads and put
sg13g2_buf_1 fanout buffers on two nets, whose slew and load then broke
sign-off's limits. ``make eco NUM_CORES=10`` now runs a second round on
the first ECO's database, reading the extraction of its routes for every
net, with sg13g2_buf_1 kept out of repair and a setup margin of 0.45 ns
(sign-off had read setup 0.5 ns worse than the flow's nominal extraction,
since it times the slow corner with the maximum RC). It took 58 minutes:

====================================  ===================================================
Step                                  Result
====================================  ===================================================
figures on the extracted parasitics   setup -0.431 ns (TNS -1.8), hold -0.148 ns (the
                                      first ECO's report, read again)
repair_design                         2 slew, 8 capacitance and 12 fanout violations
                                      (diodes again counted as loads); 17 buffers in 22
                                      nets, none of them buf_1
setup repair, 0.45 ns margin          33 endpoints; 64 cells resized, 6 buffers; reached
                                      +0.462 ns
hold repair                           51 endpoints (worst -0.148 ns, store_writer
                                      channel_row[40].bsm[7]), 51 buffers, reached
                                      +0.050 ns
legalization and reroute              74 cells added, 186 nets' wires taken out
detailed route                        0 violations after 9 passes (3,319 after the
                                      first)
antenna round 1                       4 nets over the ratio; 7 diodes; detailed route
                                      0 violations after 5 passes
antenna round 2                       0 nets over the ratio
fillers                               138,000
====================================  ===================================================

The stage's separate extraction and report then read:

=====================================  ==========  ==========  =========  =========  ===========
Stage                                  Setup WNS   Setup TNS   Hold WNS   Cells      Area (um2)
=====================================  ==========  ==========  =========  =========  ===========
first ECO, extracted                   -0.431      -1.8        -0.148     73,655     1,514,893
second ECO, extracted                  +0.144      0           +0.049     73,729     1,516,436
=====================================  ==========  ==========  =========  =========  ===========

Setup kept 0.144 ns of the 0.462 ns that the repair had reached on
estimates; hold kept its margin, now that the copies' upstream wires are
timed as routed.

Metal fill
----------

The drc step of the first ECO's sign-off run had ended in its logs (it
was still running when that run's record was written, and the run itself
did not finish). Its markers, read from drc/*.lyrdb: the density deck
found Metal2 at 28.8% of the die (M2.j asks 35% at least) and 47 windows
of 800 um on Metal2 to Metal5 under the 25% of MFil.h (worst Metal3
20.5% at (400, 800)); the main deck's back-end part found 866 Pad.fR
markers (bond pad exit length, which sign-off notes and does not count
for the kit's bond pad on its I/O cell); the other decks found nothing.

The fill had only squares of 4 um on a 5 um grid, each kept 1 um from
drawn metal. A probe of the old GDS (a KLayout script reading each layer
and its fill in the deck's windows) put the low windows over the routed
logic in the middle of the core, not over the SRAMs (whose own Metal2 to
Metal4 cover 35 to 48% of them): routed logic has few free squares of
6 um. Two trials on the first ECO's layout:

- Two more passes of squares (2 um on a 2.5 um grid, 1.06 um on a 1.5 um
  grid) took 10 minutes for Metal2 alone and added 0.38 mm2, which would
  leave Metal2 near 34% of the die. Stopped.
- Pieces cut from the free area along each layer's routing direction
  (trapezoid decomposition) came out as slivers under 1 um, since the
  decomposition cuts at every vertex of the polygon: none was kept.

The fill now added after the squares works in tiles of 100 um: the area
0.42 um clear of drawn metal, fill and blockages is cut by lines of
0.42 um every 5.42 um in both directions (MFil.a2 takes the larger side of
a piece's outline, at most 5 um) and opened by 1 um (M2Fil.a1). Where an
opening splits a free area at a short neck, two pieces can stand under
0.42 um apart, and a stepped piece can be under 1 um corner to corner; a
self-check on a 400 um square found 87 and 100 such places, so those
pieces are dropped (then 0 in the same check). With every piece, Metal4
and Metal5 covered 60.3% and 65.9% of the die (M4.k and M5.k allow 60%),
so a tile takes pieces only until its layer covers 40% of it.

On the first ECO's layout the probe then read:

=====  ==========  =============  ==============
Layer  Die         Lowest window  Highest window
=====  ==========  =============  ==============
M1     50.0%       35.2%          51.7%
M2     39.6%       30.4%          43.7%
M3     51.8%       33.6%          60.6%
M4     53.7%       36.0%          61.5%
M5     53.6%       33.2%          59.4%
=====  ==========  =============  ==============

and the kit's density deck (density.drc, 4 threads, 14 minutes) found no
marker. ``make gds`` with the new fill took 7 minutes 8 seconds.

The scan shift simulation (``scripts/scan_shift.sh``) on the second ECO's
final netlist passed on all 8 chains (13,013 scan flops and one lockup
latch, 6,604 shift cycles, no mismatch).

Sign-off run
------------

The whole ``signoff run signoff/lodestar.toml -j 10 --record`` (signoff
1.6d) on the second ECO's GDS and final database, started at 04:49 UTC:

=============  ==============================================================
Check          Result
=============  ==============================================================
lock, design,  pass
size,
structure,
placement,
bench,
antenna,
grid, equiv,
coverage,
crossings,
parasitics,
corners,
exceptions,
constrained,
sdc, power,
macros,
gatesim, ir,
rtl, mutants
lvs            pass (27 items; SRAMs, pads and I/O fillers as black boxes)
drc            every rule passes: the density deck, the kit's main deck
               (front and back end), the wells and the six extra decks left
               no counted marker (866 Pad.fR markers where the kit's bond
               pads meet its I/O cells are noted and not counted); failed
               only on the stale pending row for drc, since removed. The
               step ended 9,258 s into the run; its extra front-end deck
               ran single-threaded for 2 hours 15 minutes
record         runs/signoff.csv written with 14 figures; failed only on
               the stale pending row for the record, since removed
routing        no router violation, open or short; 65 nets above Metal5,
               the ports on the bond pads (TopMetal2)
slack          setup -0.320 ns at slow in func and mbist (11 of 27,486
               endpoints, 1.303 ns in all, worst config_port fetch_index[0]
               to staged_crc[2]); hold passes in every mode and corner
electrical     slew over the limit on 14 pins at slow in every mode (worst
               wire1874/A, 3.379 ns against 2.507), capacitance on 9 at
               slow (worst fanout17027/X, 331.9 fF against 300) and on 3 at
               typical (2P SRAM B_DOUT, up to 70.1 fF against 64)
clocks         clock-pin slew at typical passes; port_skew in shift and
               capture 1.742 ns at slow and 1.207 ns at typical against
               1.2 ns (99 and 2 of 12,923 port registers, latest
               config_port queue_entries[14].data[21])
=============  ==============================================================

The run ended at 07:23 UTC with SIGNOFF FAIL, on drc and record alone,
whose pending rows had nothing left under them; with those rows removed,
every failing check is on the pending list. Recorded figures
(``runs/signoff.csv``): setup slack -0.320 ns, hold slack +0.040 ns,
power 83.59 mW (typical, func, the workload run; internal 59.40, switching
24.17, leakage 0.02 mW; clock tree 32.72 mW, pads 14.22 mW, SRAMs
1.17 mW), cell area 1,518,190 um2, wire length 5.746 m, full_rate_pct
100, 161,744 timed endpoints.

Worst register setup and hold slack (ns) per mode and corner, from the
run's report.json:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     -0.320      +3.085      +4.931      +0.161      +0.092      +0.040
shift    +17.528     +18.316     +18.799     +0.161      +0.092      +0.040
capture  +17.528     +18.316     +18.799     +0.161      +0.092      +0.040
mbist    -0.320      +3.085      +4.931      +0.161      +0.092      +0.040
=======  ==========  ==========  ==========  ==========  ==========  ==========

Output setup at slow is +0.328 ns (ltx_data[15]) in func and mbist;
recovery, removal, output hold and pulse width pass everywhere.

Against the first ECO's run: setup from -0.946 ns (30 endpoints) to
-0.320 ns (11), hold from -0.128 ns to passing, slew pins from 34 to 14,
capacitance pins from 14 to 9 at slow.

The worst setup path runs through an a221oi_1 (``_127418_``) that drives
113 fF to a repeater with a 2.24 ns edge and 1.45 ns of delay; the flow's
nominal extraction reads the same path 0.46 ns faster than sign-off's
maximum RC. The slew pins are the long net of an o21ai_1 (``_098734_``,
185 um to the repeater wire1874, 3.38 ns; the flow read 3.03 ns, over its
own limit, and its repair_design left it, since the cell has no larger
size), the net of a nor2_1 (``_105779_``) that drives store_writer
channel_row[46]'s clock gate enable 230 um away (2.75 ns, under the limit
in the flow), six A_BM inputs of egress_store_odd and B_MEN of
egress_store_even (up to 0.652 ns against 0.595). The capacitance pins
are three sg13g2_buf_1 fanout buffers from earlier stages (fanout17027,
fanout17028, fanout1040; fanout17027's nine loads lie up to 400 um apart)
and six 2P SRAM B_DOUT outputs (66 to 77 fF against 64).

The mutation test passed with the same survivors noted as in the first
ECO's run (four in the whole draw, three in the control-logic draw).

The project's own scripts on the same database: ``make current-density``
judged 472,090 metal segments and 39,196 via arrays with none over the
limit (worst Metal1 rail segment at 40.9% of the 70% limit, worst via
TopVia1 at 4.6%, currents times 1.25); ``make clock-report`` on placement
estimates read core_clk arrivals of 2.384 to 4.154 ns at slow (SRAM pins
2.384 to 2.540 ns) and 1.266 to 2.311 ns at fast; ``make utilization``
read 60.95% (73,729 cells, 1,516,436 um2, 3,408 clock buffers); ``make
handoff`` wrote the GDS, LEF, netlists, pad order, SDC per mode and
Liberty and SPEF per corner from the same database in 8 minutes.

Third ECO round (trial)
-----------------------

``flow/5_6_eco.tcl`` (``make eco-trial``; the final stage reads it only
when ROUTED names it) answers the misses above: repair_design with slew
and capacitance margins of 15% for sign-off's maximum RC, a sg13g2_buf_4
beside the driver of each net that still breaks a limit at slow, and
setup repair with a 0.8 ns margin (sign-off read 0.46 ns worse than the
flow's extraction, and the second round lost 0.32 ns between estimates
and routes). Its first start stopped with a segmentation fault in
insert_buffer (odb's name maker, ``makeNewName``) when no -buffer_name
was given; with names it ran on at 5 threads beside the sign-off run.
Up to its detailed route: repair_design found 13 slew and 17 capacitance
violations with the margins (19 buffers in 29 nets, 1 cell resized); two
buffers went beside drivers, both on the o21ai_1's net, since the list of
violating pins is read once and the first buffer moved the driver onto a
new net (the two stand in series: a weakness of the step); setup repair
took 417 endpoints under the margin to +0.800 ns on estimates (111 cells
resized, 12 buffers), hold repair needed 1 buffer, 2 pins were still over
a limit at slow without the margins, and 34 cells were added in all
(250 nets' wires taken out). Detailed route ended with 0 violations;
antenna round 1 found 8 nets (18 diodes), round 2 one net (1 diode) and
round 3 none. The stage took 2 hours 40 minutes at 5 threads beside the
sign-off run. Its separate extraction and report read:

=====================================  ==========  ==========  =========  =========  ===========
Stage                                  Setup WNS   Setup TNS   Hold WNS   Cells      Area (um2)
=====================================  ==========  ==========  =========  =========  ===========
second ECO, extracted                  +0.144      0           +0.049     73,729     1,516,436
third ECO (trial), extracted           +0.520      0           +0.023     73,763     1,517,807
=====================================  ==========  ==========  =========  =========  ===========

``make gds ROUTED=build/lodestar/5_6_eco.odb`` then wrote a GDS of the
trial (7 minutes), and ``signoff run signoff/lodestar.toml --only
slack,electrical,clocks --out build/signoff-trial -j 6`` judged it (no
record; the other checks were not run on it):

- slack: setup passes in every mode and corner, worst +0.062 ns at slow
  in func and mbist (justification sample_channel[5] to filter_fill[6]);
  hold passes, worst +0.015 ns at fast, +0.037 ns at typical, +0.103 ns at
  slow (deframer store_data[29] to egress_store_odd A_DIN[13]). The check
  failed only on the pending row for slack, which has nothing under it on
  this database.
- electrical: no slew pin over; capacitance over on 3 pins at slow in every
  mode (fanout1040/X, 310 fF against 300; B_DOUT[2] of ingress_store_even
  and B_DOUT[0] of egress_store_even, 66.3 and 66.0 fF against 64).
- clocks: port_skew in shift and capture 1.753 ns at slow and 1.215 ns at
  typical against 1.2 ns (101 and 2 registers); the rest passes.

The final stage still reads the second ECO, since no whole sign-off run
of the trial has been made: adopting it needs one, with --record.
