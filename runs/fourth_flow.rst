Fourth flow trial: corner RC, SRAM pin buffers and the new tree
================================================================

A trial of the closure changes on the frozen RTL (d435bf0), run from the
third route's synthesis and floorplan into a build folder of its own, up
to global route. It was stopped there, so it has no detailed route, ECO or
sign-off figures. The grid is the third route's: the new north and south
VSS pad joints (``flow/lodestar/grid.tcl``) came later and were run at the
grid stage only. Threads: 6. Timing is at slow with sign-off's maximum RC
(``rc_correlation.rst``), hold over both corners.

What changed
------------

* Every estimate uses sign-off's corner RC, and the repair margins are
  setup 0.1 ns, hold 0.03 ns, slew and capacitance 20% (``flow/lodestar/setup.tcl``).
  No buf_1 is a repair cell.
* Every SRAM signal pin that logic drives or loads has a buffer of its
  own in the rows in front of the pin, fixed before global placement
  (``flow/lodestar/sram_buffers.tcl``): 1,656 cells, buf_4 at outputs and
  buf_2 at inputs. The 2P B_DOUT nets then see one buffer input each, and
  the A_BM and B_MEN inputs a driver beside them.
* Global placement is routability-driven.
* The core_clk tree (``flow/lodestar/clock.tcl``) is buffered every 400 um
  instead of 200, the pad net is buffered, leaves spanning over 300 um
  get a copy of their buffer for the far group, and late gated branches,
  the test muxes' core_clk inputs and the SRAM clock pins are moved up the
  tree to taps at trunk drivers.

Stages
------

=====================  =======  ===========================================================
Stage                  Time     Result
=====================  =======  ===========================================================
placement              37 min   setup -2.016 ns on 857 endpoints before repair, +0.128 after
                                (ideal clocks); repair_design found 2,746 slew, 1,110 fanout
                                and 6 capacitance violations and inserted 15,276 buffers
                                (12,929 in the third placement); 70,454 cells, 1,401,954 um2
clock tree (new)       6 min    setup +0.063 ns, hold +0.030 ns; 637 hold buffers; 75,097
                                cells (20,143 buffers), 1,560,297 um2
test-mode hold         3 min    59 hold buffers
global route           stopped  see below
=====================  =======  ===========================================================

``make check-floorplan`` and ``signoff run --early`` passed on the placed
database (lock, exceptions, constrained, sdc; taps not applicable).

The routability-driven placement did nothing here: the placer printed no
routability step and its final area was +0.00%, so the centre stays as
crowded as in the third route. Its check threshold and congestion target
are still at their defaults.

Clock tree
----------

``make clock-report`` on the tree stage (placement estimates, slow):

==================================  =====================  =====================
core_clk register clock pins        third route's tree     new tree
==================================  =====================  =====================
func: min / mean / max (ns)         2.834 / 3.170 / 4.295  2.247 / 2.566 / 2.877
func: spread about the mean (ns)    -0.34 / +1.13          -0.32 / +0.31
shift: min / mean / max (ns)        2.834 / 3.195 / 4.295  1.990 / 2.565 / 3.087
shift: spread about the mean (ns)   -0.36 / +1.10          -0.58 / +0.52
SRAM clock pins (ns)                2.484 to 2.654         1.896 to 2.006
insertion at slow (ns)              4.295                  2.877
==================================  =====================  =====================

The third route's column is the old tree on the third placement, the new
one is this trial's placement. In func and mbist every register is within
0.5 ns of the mean, insertion is under 3.0 ns and the SRAMs are clocked
ahead of every register. In shift and capture the registers behind the
test muxes fall 0.58 ns under the mean and some queue entries 0.52 ns
over it, so the scan modes still miss by up to 80 ps. A tree run on the
third placement found clock-pin slew up to 357 ps at typical on the nets
from the new taps to the SRAM clock pins (one buf_16 feeding 3 or 4 pins
up to 1,230 um apart), against 150 ps; that was not measured again here.

Global route
------------

With the third route's tree (an earlier attempt of this trial), the first
global route had no overflow (7.61 m of wire, Metal2 at 37.6% of its
derated tracks, Metal3 at 35.6%). The repair after it, repair_design with
20% margins on the global route's parasitics, had gone through 19,000 of
76,295 nets in 60 minutes, where the third route's repair without margins
took a few minutes, and was stopped. Only 2 nets had been repaired.

With the new tree, the first global route took the non-default rule off
19 clock nets to cut congestion and was stopped after 45 minutes and 239
extra iterations without reaching zero overflow, where the third route's
first global route took about 2 minutes. The congestion map of this run was not
made. A likely cause, not yet shown, is the new tree's tap nets, which run
from the trunk drivers to gates and SRAMs far away, each with its
non-default rule, through the crowded centre.

What failed or went unchecked
-----------------------------

* No detailed route, so the aim of fewer than 10 router passes is
  untested, and so are setup, hold, slew and capacitance after routing.
* Global route with the new tree did not converge in time, and the
  repair at global route with margins is too slow for one session.
* The routability-driven placement had no effect.
* Scan-mode spread (0.58 ns) and SRAM tap slew miss.
* The single ECO stage (``flow/5_4_eco.tcl``) ran on the third route's
  database instead: see ``index.rst``.
