# Lodestar-MAP

Lodestar-MAP maps 48 E1, T1 or VC-12 tributary channels between a byte-wide
channelized tributary bus (19.44 MHz) and a 16-bit line stream (77.76 MHz)
toward an external OTN framer. Each channel rides in its own fine-grain slot
of the line frame, with the number of client bytes per container chosen from
the fill of the channel's elastic store. The chip is one flat level in IHP
SG13G2 with a 75-pad ring, eight SRAM macros and a core clock of 116.64 MHz.

<img src="runs/release_1_1.png" width="320" alt="Routed design, release 1.1">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs that decided something are
recorded in [runs/](runs/index.rst).

## Status

**Release 1.1** is the design that `make signoff` built from a clean
checkout of commit 815eb85 (RTL d435bf0), recorded in
`runs/release_1_1.rst`. The design is **not signed off**: the whole
`signoff run` says SIGNOFF OPEN, and the only open item is routing's
top-layer item, a tool item (below). 27 checks pass, among them DRC, LVS,
antennas, IR drop, slack in every mode and corner (setup +0.027 ns at
slow, hold +0.029 ns at fast), clocks (worst clock-pin slew 103.6 ps at
typical), electrical (worst fanout 7, no slew or capacitance miss),
equivalence, the RTL proof, gate simulation and the bench.

The rebuild from an empty build folder to GDS took 1 h 40 min at 8
threads, and the sign-off run 1 h 5 min. The whole `make signoff`, with
the hand-off views and the project's own checks, took 3 h 13 min and
ended with 16 of 16 steps passed: scan shift on every chain, BIST on the
netlist, current density, grid report, clock report and clock spread,
utilization, signal layers, flow and sign-off timing side by side (40 of
40 endpoints equal), and the four-state check.

Against release 1.0 (`runs/release_1_0.rst`), the tree stage now holds
every clock net to a fanout of 8 and repairs clock-pin slew at its driver
on global-route parasitics, and the ECO buffers any net that it routes
again over 70% of its driver's load limit (`runs/sixth_flow.rst`). That
closed the clocks and electrical misses of release 1.0. The setup margin
is small: the worst path, in the justification unit, crosses the core
twice.

Sign-off's routing check counts the chip's ports against Metal5 and fails
on any padded layout, since the kit puts the bond pads on TopMetal2. The
project's own check, `make signal-layers` (`scripts/signal_layers.tcl`),
stands in for it: it passes when every signal and clock net's wires and
vias lie on Metal1 to Metal5 and the only signal shapes above Metal5 are
the pads' own pins, and `make check-cases` shows it failing on a wire on
TopMetal1. On release 1.1 it passed with 77,035 routed nets and 65 port
pins, each on its own bond pad. Sign-off 1.6d was tried again on this
item and still counts the bond pads.

**The flow at the head of main is not release 1.1's.** It builds the two
lowest clock-tree levels from the placement (leaf groups of 8 registers,
a copy of each clock gate beside every three of its leaf buffers, and the
tree builder's H-tree above them), builds the scan enable and reset trees
by place, and repairs slew to 1.2 ns at placement
(`flow/lodestar/clock.tcl`, `flow/lodestar/fanout.tcl`). A `make signoff`
of commit ad5377e with this flow, the release 1.2 candidate
(`runs/release_1_2.rst`), reached 2,722 clock buffers against 4,156,
23.32 mW of clock-tree power against 37.19 mW, 75.44 mW in all against
90.30 mW and 14,135 buffers outside the clock trees against 18,589, but
**misses setup by 0.306 ns** at slow in func and mbist, and fails one
clocks item (tdo's port register skew, 1.336 ns against 1.2 ns) and the
slew of 98 gate-copy scan enable pins. It is not a release, its misses
stand in `signoff/pending`, and release 1.1 stays the design of record:
rebuild it at commit f74033b. The whole sign-off run of that candidate had
not ended when its record was written, so its DRC, LVS, antenna, IR drop
and record figures are not in it.

The channel count was set from the first synthesis, as the specification
asks. At 63 channels the netlist synthesized to about 56,000 logic cells and
placed at 68,606 cells (`runs/third_placement.rst`). At 48 channels it places
at about 64,000 cells before scan stitching, the nearest to the 32,000-cell
estimate within the allowed 48 to 64, so NCH is 48. Both counts are well
above the estimate.

## RTL freeze

The RTL was frozen at commit d435bf0 for releases 1.0 and 1.1. Five faults
against the interface specification and the plan were then mended (design
review rows I-21 to I-24 and I-11), each with a testbench check that fails
on the frozen RTL and passes on the mended one (`runs/functional_fixes.rst`).
A later RTL change needs a reason from a report, a review finding or a
failing test, and its commit message gives it. The outline, set by the
floorplan stage from the synthesized area of the frozen RTL, is kept: a
die of 2,753 x 2,753 um (7.579 mm2) and a core of 1,991.52 x 1,992.06 um
with its lower left corner at (381.12, 381.78) um. The specification's
Floorplan section records the same figures.

## Targets and results

Release 1.1 (`runs/release_1_1.rst`, commit 815eb85, RTL d435bf0), slow
corner (1.08 V, 125 C) with 5% derates unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.573 ns | setup WNS +0.027 ns in func and mbist at slow (+2.510 ns in shift and capture), hold +0.029 ns at fast; all 84 slack items pass | signoff slack |
| Setup uncertainty | 0.26 ns | applied in every mode; signoff sdc passes | signoff sdc |
| Hold uncertainty | 50 ps | applied; hold passes in every mode and corner, worst +0.029 ns at fast | signoff slack |
| Line receive input delay | 5.8 ns | constrained from the clock pin; signoff sdc and slack pass on every lrx port | signoff sdc, slack |
| Line transmit output delay | 5.1 ns | constrained against the forwarded ltx_clk; slack passes | signoff sdc, slack |
| Tributary input and output delay | 24 ns and 26 ns | constrained from the clock pin; sdc and slack pass | signoff sdc, slack |
| Clock-pin slew | 150 ps at typical | 0 of 13,013 pins over, worst 103.6 ps | signoff clocks |
| Port register skew | signoff's clocks bar | passes in every mode and corner, worst 0.449 ns against 1.2 ns (tck ports, slow) | signoff clocks |
| Clock spread, core_clk | within 0.5 ns of the mean at slow, insertion at most 3.0 ns | func 2.006 to 2.768 ns (mean 2.367), shift and capture from 1.920 ns (0.436 ns under the mean); SRAM pins 1.880 to 2.086 ns, ahead of the mean | `make clock-report clock-spread` on the routed extraction |
| Fanout, slew and capacitance | Liberty's limits | every item passes at every corner, worst fanout 7 | signoff electrical |
| Full rate, both directions | 100% | full_rate_pct 100.0; the twelve runs also pass in gate simulation of the final netlist | signoff bench and gatesim |
| Line and branch coverage | 90% | 98.1% of lines, 96.0% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 18 of 20 | signoff mutants; `runs/mutant_survivors.rst` |
| Scan | 8 chains | 8 chains of 1,625 to 1,627 flops (13,012 scan flops and one lockup latch); shift of the final netlist passes on every chain in Verilator | `make scan-shift` |
| Memory BIST on the netlist | every SRAM, both 2P ports | status 001 through the TAP in Icarus with the kit's cell models, and the bench's mbist run in Verilator with Liberty models; with one 2P port B held at zero only that engine fails | `make mbist-gate mbist-gate-icarus mbist-gate-broken` |
| Power at the workload | (reported) | 90.30 mW at typical in func (clock tree 37.19, pads 14.81, SRAMs 1.23, leakage 0.03 mW); glitch power left out | signoff power |
| Static IR drop per rail | 1.6% at workload power, 2% at 1.25 times | 0.330% on VDD and 0.360% on VSS at the workload power; 0.412% and 0.450% at 1.25 times, worst at the core centre | signoff ir, `make grid-report` |
| Supply pad currents | the four sides share the load | VDD pads 20.0 to 28.4%, VSS pads 16.7 to 32.3% of the rail's current | `make grid-report` |
| Current density | 70% of the DC limit | at 1.25 times the workload current, worst strap a Metal1 rail at 53.2% of the DC limit (VSS), worst via TopVia1 at 5.0%, worst pad strap TopMetal2 at 9.8% | `make current-density grid-report` |
| Flow and sign-off timing | within 30 ps | the flow's 20 worst setup and 20 worst hold endpoints equal sign-off's to 0.000 ns | `make correlation` |
| DRC and LVS | clean | both pass: LVS 27 items; DRC no counted marker (866 Pad.fR markers inside the kit's bond pad and I/O cells, not counted) | signoff drc, lvs |
| Antennas | ratio 200 | no net over the ratio | signoff antenna |
| Router violations | 0 | 0 after 6 passes of detailed route (25 min), 0 after the ECO's route and antenna rounds | `runs/release_1_1.rst` |
| Placed cells | 32,000 (estimate) | 70,454 at placement, 77,570 at the end (22,745 buffers, 4,156 of them in clock trees), 1,631,719 um2; utilization 61.38% | signoff placement, `make utilization` |
| Rebuild time | `make signoff` within 5.5 h | GDS 1 h 40 min from an empty build folder at 8 threads, sign-off run 1 h 5 min, `make signoff` 3 h 13 min | `runs/release_1_1.rst` |

The SDF simulations of the netlist (`make gate-sdf-slow gate-sdf-fast`)
last ran on release 1.0, where scan shift on all 8 chains and BIST through
the TAP passed with both SDF files (`runs/gate_sdf.rst`,
`runs/release_1_0.rst`). They were not run on release 1.1.

## Known weaknesses

| Weakness | Reason | Effect on the user |
|---|---|---|
| DROPPED_BYTES leaves out bytes that trib_rx drops at a full input FIFO | the counter counts the bytes popped while the state memories initialize, and trib_rx holds back its push while the FIFO is full, so a byte that arrives then is lost without a count | a tributary bus that runs faster than the core drains it loses bytes that no register counts; the store alarms still show the channel's trouble |
| The deframer loses a fourth client frame start within one store window | it holds three pending starts per channel, and a fourth replaces the third | that frame start is not marked on the tributary bus, and the channel realigns at the next valid phase; only phases off the count bring a fourth start into a 64-byte store |
| The TAP has no boundary-scan register | the plan gives the TAP IDCODE and the BIST and scan controls only | board interconnect cannot be tested through JTAG (no EXTEST or SAMPLE) |
| The flow at the head of main misses setup (release 1.2 candidate, -0.306 ns at slow) and two other sign-off items | the placement's slew limit of 1.2 ns let small gates drive long wires, which the route made longer; the tree stage does not repair the gate copies' scan enable nets; tdo's clock inverter hangs one level too deep (`runs/release_1_2.rst`) | a rebuild from the head of main is not signable; release 1.1 at commit f74033b is |
| Setup margin is 27 ps at slow | the worst path, justification sample_channel[0] to filter_fill[6], fans out through three buffer levels and crosses the core twice, since the unit's cells are spread over most of its width | none at the rated corner; a later change to placement or routing can take the margin away, and keeping the unit's cells together has not been tried |
| The twelve testbench runs take 63 to 127 s together, with the load of the machine | the workload runs sweep every channel over whole line frames | above the 40 s that sign-off advises for repeated runs, so gate simulation and mutation testing are slow |
| The 2P SRAMs' B_MEN comes through the read/write collision compare | the enable is gated combinationally, about 1.8 ns of logic | it stays one of the longer SRAM input paths; the new SRAM pin buffers give it a driver at the pin |
| The bench's mbist run fails in Verilator with the kit's cell models | Verilator turns the kit flop primitive's clock rows into blocking assignments, so the SRAM models sample the flops after the edge | the netlist BIST runs in Icarus with the kit's models and in Verilator with Liberty models instead |
| Four mutants survive the full draw and four the control draw | in the full draw deframer first_address bit 6 on start_drop, line_tx_fifo storage, pacer_event_held and the core reset synchronizer's second stage, in the control draw framer_monitor commit, the deframer start queue's third_kept hold term (mutant 101), state_init init_address after MBIST and the justification state memory's enable during initialization (mutant 110). None of them changes what the specifications let a user see (argued from the RTL in the run record Mutant survivors), so no test can catch them. Formal proofs cover the deframer half of the first and mutant 101 (run records Mutant proofs and Mutant survivors) | none at the pins, except that the state_init mutant shortens the pass after MBIST by 2 core cycles |

## Building and testing

The tools the project needs are the installed `signoff` command (the
project's sign-off), Yosys, OpenROAD, Verilator, KLayout and the IHP SG13G2
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the checks on bad inputs, the flow through placement, the floorplan and scan chain check and `signoff run --early` on the placed database |
| `tb/run.sh [run ...]` | builds the testbench in Verilator and runs the twelve runs |
| `scripts/mutant_proofs/run.sh DIR` | formal proofs that mutation survivors change no output, with SymbiYosys; only the deframer half of mutant 1 is proven, so it exits 1 (`--broken` runs a caught mutant through the same proof, which must fail). It runs at commit b4a6eb6: the deframer signals and lines that its mutants name are gone from the head's RTL, and it is in neither the build nor CI. The proof of the start-queue mutant 101 on the head's RTL (`deframer_101.sby`) is run by the commands in `runs/mutant_survivors.rst` |
| `scripts/xcheck.sh` | four-state simulation of the RTL in Icarus: no output unknown after reset |
| `make place` | synthesis, floorplan with pads and grid, placement, scan stitching and the scan enable and reset trees into `build/lodestar/` |
| `make route` | clock trees (two levels from the placement, the tree builder's H-tree above), hold repair in functional and test mode, global and detailed route |
| `make eco` | slew, capacitance, setup and hold repair in func, then hold repair in the test modes, on the routed database against its extraction at each corner's RC, with an incremental route and antenna rounds after it; `make gds` takes its database |
| `make gds` | the final database and the GDS with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pad order in `build/lodestar/handoff/` |
| `make signoff` | a clean rebuild to GDS, the whole `signoff run --record` (commit `runs/signoff.csv` after it), the hand-off views and the project's own scripts (scan shift, BIST on the netlist, current density, grid report, clock spread, utilization, signal layers, flow and sign-off timing side by side, four-state check) |
| `make check-cases` | the project's own checks on bad inputs (signal layers, grid report, clock spread); part of `make ci` |
| `make clock-spread` | fails unless the core_clk registers lie within 0.5 ns of their mean and 3.0 ns of insertion at slow in every mode, with every SRAM clock pin ahead of that mean (reads the reports of `make clock-report`) |
| `make grid-report` | IR drop, current density and pad currents of the last sign-off run, with drop maps, into `build/lodestar/reports/grid/` |

Each flow stage saves a database in `build/lodestar/` and is redone only when
the content of one of its inputs changes.

The twelve testbench runs took 63 s together in the release 1.1 sign-off
run (83 s in release 1.0's), above the 40 s that
sign-off recommends for repeated runs in gate simulation and mutation
testing. In the CI run of commit 902ca17 the mutation test caught 26 of
the 30 mutants drawn over all modules (the bar is 26) and 16 of the 20
drawn in control logic (the bar is 14).
