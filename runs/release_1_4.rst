Release 1.4: make signoff of the frozen outline
===============================================

Release 1.4 is the first layout of the mended RTL on the frozen outline
(a 2,753 um die around the 1,991.52 x 1,992.06 um core). ``make signoff
NUM_CORES=10 SIGNOFF_CORES=10`` started at 01:17:10 in a fresh clone of
commit 82877f4 with ``build/`` as an empty link. The first ECO session
read setup -0.499 ns (below), so the run was stopped three minutes into
the ECO's test session, the clone was fast-forwarded to commit 61c6680
(the second ECO round and the bench checks of commit b9cb443), and
``make build/lodestar/6_final.gds`` went on from there. The ECO script's
content had changed, so its first func session was redone from the
detailed route. It gave the same database figures to the last digit
(setup -0.498701 ns, hold +0.050047 ns). Every stage's inputs are
therefore those of commit 61c6680. The sign-off run then started at
05:06:56 as ``make signoff`` with SIGNOFF_STEPS set to the sign-off run,
current density, the grid report and the timing comparison, and the other
project checks ran beside it in copies of the build folder. Every figure
below comes from this run unless a row names another.

The sign-off run fails on setup slack at slow in func and mbist, and by its
figures on the setup goal. Its DRC, goals and record checks had not ended
at 06:59, when this record was first committed, and the run was stopped
with the session before they did, so ``runs/signoff.csv`` is not renewed.
The goals and DRC were run again on the same database afterwards, each
with ``--only`` and its own output folder (below). DRC passes.

Layout
------

================================  ============  =============================================
Step                              Wall time     Result
================================  ============  =============================================
synthesis, constraints,           2 min 36 s    the frozen core and the 2,753 um die
floorplan, grid
placement and scan stitching      8 min 30 s    70,683 cells, setup -0.217 ns (ideal clocks,
                                                one endpoint, ingress_fifo read_empty)
clock tree                        7 min 24 s    setup -4.762 ns before repair, +0.143 ns
                                                after, hold +0.050 ns
test-mode hold                    4 min 58 s    hold +0.051 ns in test mode
global route                      7 min 29 s    no overflow (Metal2 39.5%, Metal3 36.6%);
                                                setup -0.294 ns at the end of repair,
                                                -0.847 ns after the incremental route closed
route preparation                 7 min 35 s
detailed route                    43 min 6 s    36,336 violations after pass 0, 0 after
                                                pass 6; setup -1.884 ns extracted
ECO round 1, func                 6 min 32 s    24 drivers over 1.2 ns buffered, 220 cells
                                                added; repair to +0.221 ns, -0.499 ns when
                                                read again (below)
ECO round 1, test                 1 h 6 min     route of the changes, antenna rounds (104,
                                                9, 3, then 0 nets); setup -0.136 ns extracted
ECO round 2, func                 6 min 4 s     44 cells added, +0.131 ns estimated
ECO round 2, test                 43 min 19 s   no test-mode change, antenna rounds (14, 1,
                                                then 0); setup -0.308 ns extracted
final database and GDS            9 min 29 s
================================  ============  =============================================

The rebuild took 3 h 49 min to GDS (01:17:10 to 05:06:37), four minutes of
which went to the stopped test session. A CI run at 4 threads and a
testbench helper run at 3 shared the machine until 03:10.

The denser core placed with more spread logic than release 1.3's. At
global route the store writer's look_fill[6] path ran through a nand3_1
driving 138 fF (1.79 ns), and the repair stopped at -0.294 ns. The first
ECO session repaired to +0.221 ns, but when the nets it had changed were
read from the detailed route's extraction again it read -0.499 ns. The
repair judges each net it changes by placement estimates, and the routed
wires of the nets it had sized around carried far more (fanout5747, a
buf_2, drove 261 fF). The extraction after the route of the changes read
-0.136 ns at one endpoint.

Commit 61c6680 therefore adds a second ECO round, which repairs from that
extraction. Its func session estimated +0.131 ns, and its routed and
extracted database reads -0.308 ns, worse than the first round's. The
worst path, justification sample_channel[4] to filter_fill[6], crosses
three nets whose estimates were far below the extraction:

=================  ==================  ==================
Driver             estimate (fF)       extracted (fF)
=================  ==================  ==================
fanout6465         66.1                237.5
fanout13570        124.9               281.1
wire11546          56.1                165.0
=================  ==================  ==================

Twelve other nets of the path, compared in the same way, were estimated
within 25% of their extracted load. The path also launches at 2.955 ns, from a leaf under the
justification's gate copy 638, and captures at 2.277 ns, so 0.68 ns of
clock skew stands against it. The second round is kept in the flow,
since the release was built with it, but on this run it lost 0.172 ns.
Two changes follow from the table and the skew: the ECO's repair needs
routed or globally routed loads for the nets it changes, and the
justification's gate-copy leaves need to come nearer the mean.

Sign-off
--------

Slack fails two of its 84 items, setup at slow in func and mbist, on two
endpoints: justification filter_fill[6] at -0.308 ns (above) and deframer
resume_wait[47] at -0.034 ns. Hold, and setup in every other mode and
corner, pass. The IR drop check ran again, now that the supply straps lie
on its source points. Both drop items pass (0.42% on VDD, 0.34% on VSS),
and the check failed only on its two pending rows, under which nothing
failed, so those rows are gone. Routing fails only its top_layer item, the tool row
of ``signoff/pending`` (65 nets above Metal5, every one a bond pad).

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  bench        18 of 18 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 192 s
   PASS  grid         11 of 11 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  crossings    16 of 16 items passed, 378 s
   PASS  coverage     3 of 3 items passed, 408 s
   PASS  parasitics   3 of 3 items passed, 422 s
   PASS  electrical   37 of 37 items passed, 424 s
   PASS  macros       15 of 15 items passed, 443 s
   PASS  corners      18 of 18 items passed, 493 s
   FAIL  slack        82 of 84 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  constrained  33 of 33 items passed, 734 s
   PASS  clocks       32 of 32 items passed, 735 s
   PASS  sdc          41 of 41 items passed, 736 s
   PASS  power        5 of 5 items passed, 1309 s
   OPEN  routing      5 of 6 items passed, 1394 s
   FAIL  ir           2 of 4 items passed, 1887 s
   PASS  gatesim      24 of 24 items passed, 2325 s
   PASS  lvs          27 of 27 items passed, 3084 s
   PASS  rtl          6 of 6 items passed, 3236 s
   PASS  mutants      2 of 2 items passed, 3472 s
   (drc, goals, record: stopped with the session before they ended)

``signoff run --only drc`` on the same final database (8 threads) passed
3 of 3 items in 9,527 s, with the kit's extra rules. Its 866 markers are
all Pad.fR, where the kit's bond pads meet their I/O cells, which the
check notes and does not count. The extra rules' deck extra0 alone took
2 h 30 min, which is why the sign-off run had not ended.

The goals check was run again on the same final database in two partial
runs, since it judges the figures of the checks run with it:
``--only size,slack,power,goals`` and ``--only placement,bench,goals``.
Between them every goal was judged once: setup slack -0.308 ns fails
against 0.15 ns under its pending row, hold slack +0.049 ns (at least
0.03), power 78.988 mW (at most 81), bench full rate 100% and the die area
7,579,009 um2 pass. The die is the frozen 2,753 um square, exactly the die
area goal's bound, so the goals row for it is gone.

Timing
------

===========  =====================  =====================  =====================
Mode         setup WNS slow (ns)    setup WNS typical      hold WNS fast (ns)
===========  =====================  =====================  =====================
func         -0.308                 +0.599                 +0.049
mbist        -0.308                 +0.599                 +0.049
shift        +1.647                 +4.730                 +0.049
capture      +1.647                 +4.730                 +0.049
===========  =====================  =====================  =====================

Setup at fast is +0.751 ns in func and mbist. The figures are the least
slack in each of sign-off's setup and hold reports
(``timing/MODE/CORNER/setup.rpt``).

The setup goal has now had five attempts:

=====================================================  =======================================
Attempt                                                Result
=====================================================  =======================================
placement slew limit 1.2 ns (release 1.2 candidate)    -0.306 ns at sign-off
justification registers in a placement region          -2.850 ns at placement, not kept
fanout trees by place for the 108 select nets          -0.308 ns at global route against
(release 1.3, trial B)                                 -0.150 ns, not kept
slew held to 1.2 ns through the ECO, repair margin     +0.046 ns at sign-off (release 1.3)
0.2 ns
a second ECO round from the first round's extraction   -0.308 ns at sign-off, against -0.136 ns
(release 1.4)                                          after the first round
=====================================================  =======================================

Project checks
--------------

These ran on release 1.4's final database beside the sign-off run. The
``make`` targets ran in a copy of the build folder (``make signoff`` with
SIGNOFF_STEPS set to them). Current density and the timing comparison ran
by their scripts on the sign-off run's folder, and the SDF simulations by
``make gate-sdf-slow`` and ``make gate-sdf-fast`` in two more copies.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
utilization (``scripts/utilization``)  76,702 standard cells (1,592,250 um2), 797 antenna cells,
                                       utilization 62.94%, 19,229 buffers of which 2,901 in clock
                                       trees, 14,245 flip-flops, 1,292 clock gates
signal layers                          pass: 77,218 routed signal and clock nets on Metal1 to
                                       Metal5, 65 port nets on their own pads
clock spread (make clock-report and    FAIL in all four modes: func and mbist registers 2.238 to
clock-spread)                          3.038 ns (mean 2.571), over 3.0 ns of insertion, with the
                                       latest SRAM pin at 2.652 ns, after the mean; shift and
                                       capture registers up to 3.437 ns (0.836 ns over the mean)
hand-off views (``make handoff``)      pass
scan shift                             ``make scan-shift`` passes on every chain and ``make
                                       scan-shift-broken`` fails chain 0 one cycle short, as it
                                       must
BIST on the netlist                    ``make mbist-gate`` and ``make mbist-gate-icarus`` pass;
                                       ``make mbist-gate-broken`` fails the held port on its own
                                       engine, as it must
four-state check (``make x-check``)    pass
current density                        pass: worst Metal1 rail at 33.6% (VSS) and 32.7% (VDD) of
                                       70% of the DC limit at 1.25 times the workload current
flow and sign-off timing               40 of 40 endpoints equal (largest difference 0.000 ns)
scan shift with SDF                    pass at slow and at fast, 0 mismatches on 8 chains
                                       (``gate_sdf.rst``)
BIST through the TAP with SDF          pass at slow and at fast (``gate_sdf.rst``)
=====================================  ==========================================================

The clock spread misses as in release 1.3. Per unit at slow in func, the
justification's registers come latest (2.385 to 3.038 ns, mean 2.725),
under the leaves of its gate copies 638 and 639, whose outputs switch at
2.70 and 2.82 ns. The latest SRAM pin, 2.652 ns, is the justification state
memory's. In shift and capture the latest registers are those of the other
clock domains, which take core_clk through the test clock muxes:
ingress_fifo up to 3.437 ns, jtag_tap 3.100 to 3.258 ns, line_rx and
line_tx up to 3.13 ns. The justification's late leaves are the same ones
that launch the worst setup path.
