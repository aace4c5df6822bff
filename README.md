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
from RTL to a routed and repaired database, GDS with seal ring and fill,
and a whole sign-off run; CI runs the flow through placement. The latest
full run is the third route with its second ECO round
(`runs/second_eco.rst`, after `runs/third_route.rst`): no router violation
and no antenna violation. The whole `signoff run` on its GDS passed every
check but four, each listed in `signoff/pending` with its figure and
cause: slack (setup -0.32 ns at slow on 11 endpoints; hold passes in every
mode and corner), electrical (slew on 14 pins and capacitance on 9 at
slow: two weak gates' long nets, SRAM inputs, three buf_1 fanout buffers
and 2P SRAM outputs), clocks (port register skew of 1.74 ns against
1.2 ns in the two scan modes) and routing (the bond pads' ports on
TopMetal2, which the Metal5 limit does not allow for). LVS passed.
DRC passed: the density deck, the kit's main deck and its extra decks left
no counted marker (the 866 Pad.fR markers where the kit's bond pads meet
its I/O cells are noted and not counted). The run was recorded:
`runs/signoff.csv`, written by `signoff run --record`, holds its figures,
and its verdict was SIGNOFF FAIL only because the pending rows for drc and
the record had nothing left under them; they are now removed.

Against the first ECO's run, the second ECO round, which reads the
extraction of the first ECO's routes, cleared hold and took setup from
-0.95 to -0.32 ns, and the metal fill between the wires cleared the
density rules that the first run's drc had found (Metal2 at 28.8% of the
die against 35%, 800 um windows under 25%). A third ECO round with slew
and capacitance margins and a 0.8 ns setup margin is a trial stage
(`make eco-trial`), not yet part of the flow: on the flow's own extraction
it read setup +0.52 ns and hold +0.02 ns, and a sign-off run of its
slack, electrical and clocks checks alone found setup and hold met in
every mode and corner (+0.062 and +0.015 ns), no slew pin over, 3
capacitance pins over and the same port register skew.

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
| Core clock | 8.573 ns | setup WNS -0.320 ns (11 endpoints, 1.303 ns in all) in func and mbist, after the second ECO | signoff slack, `runs/second_eco.rst`, RTL d435bf0, flow ace4ea2 |
| Setup uncertainty | 0.26 ns | applied in every mode; signoff sdc passes | same run |
| Hold uncertainty | 50 ps | applied; hold passes in every mode and corner, worst +0.040 ns | same run |
| Line receive input delay | 5.8 ns | constrained from the clock pin; signoff sdc and slack pass on every lrx port | same run |
| Line transmit output delay | 5.1 ns | constrained against the forwarded ltx_clk; no ltx port among signoff's slack misses | same run |
| Tributary input and output delay | 24 ns and 26 ns | constrained from the clock pin; signoff sdc passes, no trib port among the slack misses | same run |
| Clock-pin slew | 150 ps at typical | passes since the first ECO's clock split (the second route had 287 pins over, up to 341 ps) | signoff clocks, same run |
| Port register skew | signoff's clocks bar | 1.742 ns at slow and 1.207 ns at typical against 1.2 ns in shift and capture (99 and 2 of 12,923 registers); func and mbist pass | same run |
| Clock spread per clock | (reported) | core_clk 2.384 to 4.154 ns at slow (SRAM pins 2.384 to 2.540), lrx_clk 2.017 to 2.445, trib_clk 1.872 to 2.235, tck 1.470 to 1.657; placement estimates | `make clock-report`, same database |
| Full rate, both directions | 100% | full_rate_pct 100.0; the twelve runs also pass in gate simulation of the final netlist | signoff bench and gatesim, same run |
| Line and branch coverage | 90% | coverage passes at the frozen RTL (97.9% of lines, 95.8% of branches at commit 0f4d120) | signoff coverage, same run |
| Scan | 8 chains | 8 chains of 1,625 to 1,627 flops (13,013 scan flops); shift simulation of the final netlist passes on all 8 chains | `scripts/scan_shift.sh`, same database |
| Power at the workload | (reported) | 83.59 mW at typical in func on the workload run (internal 59.40, switching 24.17, leakage 0.02 mW; clock tree 32.72, pads 14.22, SRAMs 1.17 mW); glitch power left out | signoff power, same run |
| Static IR drop per rail | 1.6% at workload power | 0.30% on VDD and 0.39% on VSS (the ir step's logs); signoff ir passes | signoff ir, same run |
| Current density | 70% of DC limit | worst Metal1 rail segment at 40.9% and worst via (TopVia1) at 4.6% of the 70% limit, with currents times 1.25 | `make current-density` on that run |
| DRC and LVS | clean | both pass: LVS 27 items; DRC no counted marker in the density, main and extra decks (866 Pad.fR markers at the kit's bond pads on its I/O cells noted, not counted) | signoff lvs and drc, same run |
| Antennas | ratio 200 | no net over the ratio | signoff antenna, same run |
| Router violations | 0 | 0 after 22 passes, and 0 after each ECO's route and antenna rounds | `runs/third_route.rst`, `runs/second_eco.rst` |
| Placed cells | 32,000 (estimate) | 66,458 at placement, 73,729 after the tree, repairs and two ECO rounds (16,594 buffers), 1,516,436 um2; utilization 60.95% | `runs/second_eco.rst`, RTL d435bf0, flow ace4ea2, `make utilization` |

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
