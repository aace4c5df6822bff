# Lodestar-MAP

Lodestar-MAP maps 48 E1, T1 or VC-12 tributary channels between a byte-wide
channelized tributary bus (19.44 MHz) and a 16-bit line stream (77.76 MHz)
toward an external OTN framer. Each channel rides in its own fine-grain slot
of the line frame, with the number of client bytes per container chosen from
the fill of the channel's elastic store. The chip is one flat level in IHP
SG13G2 with a 75-pad ring, eight SRAM macros and a core clock of 116.64 MHz.

<img src="runs/second_route.png" width="320" alt="Routed design">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs that decided something are
recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The RTL is frozen, and the flow runs
from RTL to a routed database, GDS with seal ring and fill, and a whole
sign-off run; CI runs the flow through placement. The second route
(`runs/second_route.rst`) routed with no router violation after 17 passes,
and the first whole `signoff run` on its GDS passed the placement, macros,
grid, structure, equivalence, crossings, corners, gate-level simulation,
power and parasitics checks. It missed on setup (-2.0 ns at the slow
corner), hold (-0.23 ns), electrical slew and capacitance on long routed
nets, antennas (44 nets), clock-pin slew in config_port's gated trees and
the port budgets (`sdc`). These are the ECO's and the constraints' next
work. The routed database was not repaired: the ECO stage stopped on an
error of the resizer. Each miss is in `signoff/pending` with its figure and
cause. The run's drc, lvs, ir, rtl and mutants checks had not finished when
the record was written. lvs and mutants passed later in the run, ir and drc
keep rows that say they are not yet judged, and rtl has no row.

Since that record the constraints count the port budgets from the clock
pins, clock buffers that the tree builder leaves over a macro are moved to
its edge on their loads' side, global route repairs slew, capacitance and
setup as well as hold, and the ECO stage routes globally in its own session,
copies clock leaf buffers whose far clock pins see slow edges, and repairs
antennas after detailed route. The third route (`runs/third_route.rst`)
with these changes routed with no router violation; its ECO, the first to
run on a routed database, took setup on the extracted parasitics from
-0.69 to -0.43 ns and left no router violation and no antenna violation,
but hold went from -0.07 to -0.15 ns at six registers behind the new clock
buffer copies, whose upstream wires the repair had timed on placement
estimates. The GDS was written from the ECO database, and a whole
`signoff run` on it had not finished when this was written; until it has,
the rows of `signoff/pending` stand on the second route's figures.

The channel count was set from the first synthesis, as the specification
asks. At 63 channels the netlist synthesized to about 56,000 logic cells and
placed at 68,606 cells (`runs/third_placement.rst`). At 48 channels it places
at about 64,000 cells before scan stitching, the nearest to the 32,000-cell
estimate within the allowed 48 to 64, so NCH is 48. Both counts are well
above the estimate.

## RTL freeze

The RTL is frozen at commit d435bf0. A later RTL change needs a reason from
a report, a review finding or a failing test, and its commit message gives
it. The frozen outline, set by the floorplan stage from the synthesized
area, is a die of 2,753 x 2,753 um (7.579 mm2) and a core of 1,991.52 x
1,992.06 um with its lower left corner at (381.12, 381.78) um. The
specification's Floorplan section records the same figures.

## Targets and results

Slow corner (1.08 V, 125 C) with 5% derates unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.573 ns | setup WNS -2.003 ns (322 endpoints, TNS -129.6 ns) in func and mbist, routed and not yet repaired | signoff slack, `runs/second_route.rst`, RTL d435bf0, flow a25c66c |
| Setup uncertainty | 0.26 ns | applied in every mode; signoff sdc items on clocks pass | same run |
| Hold uncertainty | 50 ps | applied; hold WNS -0.231 ns at slow in every mode (11 endpoints) | same run |
| Line receive input delay | 5.8 ns | the second route's SDC wrote the budget from the mean clock arrival, which signoff sdc rejected at a pad (minimum 2.8 ns against 1 ns from the pin edge); the SDC now counts it from the clock pin, which signoff --early passes at placement and no run after the tree has judged yet | same run; CI at c0503bd |
| Line transmit output delay | 5.1 ns | setup slack +0.27 ns (slow) and +0.66 ns (fast) after the clock tree, one corner loaded | `make ports` on the clock tree database, commit 227268c |
| Tributary input and output delay | 24 ns and 26 ns | budgets rejected by signoff sdc as for the line receive inputs | signoff, `runs/second_route.rst` |
| Full rate, both directions | 100% | 100% of 96 channel directions; the twelve runs also pass in gate simulation of the final netlist | signoff bench and gatesim, same run |
| Line and branch coverage | 90% | 97.9% of lines, 95.8% of branches at commit 0f4d120; coverage passes at the frozen RTL | signoff coverage, same run |
| Scan | 8 chains | 8 chains of 1,625 to 1,627 flops (13,012 scan flops); shift simulation of the final netlist passes | `scripts/scan_shift.sh`, `runs/second_route.rst` |
| Static IR drop per rail | 1.6% at workload power | 0.30% on VDD and 0.39% on VSS at 69.2 mW, from the ir step's logs; the check's verdict not yet printed | signoff ir, `runs/second_route.rst` |
| Current density | 70% of DC limit | worst Metal1 rail segment at 41.1% and worst via (TopVia1) at 4.6% of the 70% limit, with currents times 1.25 | `make current-density` on that run, `runs/second_route.rst` |
| DRC and LVS | clean | LVS passes; DRC not finished in this record | signoff lvs and drc, `runs/second_route.rst` |
| Router violations | 0 | 0 after 17 passes | `runs/second_route.rst` |
| Placed cells | 32,000 (estimate) | 66,458 at placement, 72,824 after the tree and repairs (16,294 buffers), 1,494,890 um2 | `runs/second_route.rst` |

## Building and testing

The tools the project needs are the installed `signoff` command (the
project's sign-off), Yosys, OpenROAD, Verilator, KLayout and the IHP SG13G2
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through placement, the floorplan and scan chain check and `signoff run --early` on the placed database |
| `tb/run.sh [run ...]` | builds the testbench in Verilator and runs the twelve runs |
| `scripts/xcheck.sh` | four-state simulation of the RTL in Icarus: no output unknown after reset |
| `make place` | synthesis, floorplan with pads and grid, placement and scan stitching into `build/lodestar/` |
| `make route` | clock tree, hold repair in functional and test mode, global and detailed route |
| `make eco` | clock leaf buffer copies for slow clock pins, then slew, capacitance, setup and hold repair on the routed database against its extracted parasitics, with an incremental route and antenna repair after it; `make gds` takes its database |
| `make gds` | the final database and the GDS with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pad order in `build/lodestar/handoff/` |
| `make signoff` | a clean rebuild to GDS, the whole `signoff run`, the hand-off views and the project's own scripts (scan shift, current density, clock spread, utilization, four-state check) |

Each flow stage saves a database in `build/lodestar/` and is redone only when
the content of one of its inputs changes.

The twelve testbench runs take about 105 s together in sign-off on this
machine, above the 40 s that sign-off recommends for repeated runs in gate
simulation and mutation testing. The mutation test catches 27 of the 30
mutants drawn over all modules (the bar is 26) and passes its control-logic
draw.
