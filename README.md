# Lodestar-MAP

Lodestar-MAP maps 48 E1, T1 or VC-12 tributary channels between a byte-wide
channelized tributary bus (19.44 MHz) and a 16-bit line stream (77.76 MHz)
toward an external OTN framer. Each channel rides in its own fine-grain slot
of the line frame, with the number of client bytes per container chosen from
the fill of the channel's elastic store. The chip is one flat level in IHP
SG13G2 with a 75-pad ring, eight SRAM macros and a core clock of 116.64 MHz.

<img src="runs/release_1_3.png" width="320" alt="Routed design, release 1.3">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs that decided something are
recorded in [runs/](runs/index.rst).

## Status

**Release 1.3** is the first layout of the RTL with the five functional
fixes (design review rows I-11 and I-21 to I-24) and of the test views that
time scan_en (I-25). `make signoff` built it from a clean checkout
(`runs/release_1_3.rst`). Its sign-off run passes slack in every mode and
corner, clocks, electrical, antennas, LVS, equivalence, gate simulation
and the bench, but it is **not signed off**: by its figures it misses the
die area and setup goals, and the IR drop check could not run (below). The
run's DRC, goals and record checks had not ended when this status was
written, and `runs/signoff.csv` still holds release 1.1's figures.

The floorplan stage sized the core from the synthesized cell area, and the
mended RTL's start queue added about 4,200 cells, so release 1.3's die grew
to 2,802 um against the frozen 2,753 um. That misses the die area goal of
the sign-off limits, and it moved the supply pads off the source points of
the IR drop check, which therefore could not run. Since commit ca5cef2 the
flow keeps the frozen outline and stops on any other die, and the floorplan
check in CI holds the core to it; the floorplan and grid of the head give
the frozen core and die, with the supply straps on the source points again. A new layout run of the head
is needed before the design can be signed off.

Release 1.1 (`runs/release_1_1.rst`, commit f74033b to rebuild) is the last
layout with the frozen outline that passed every check but the tool item.
It carries the five faults that the head's RTL mends
(`runs/functional_fixes.rst`).

Sign-off's routing check counts the chip's ports against Metal5 and fails
on any padded layout, since the kit puts the bond pads on TopMetal2. The
project's own check, `make signal-layers` (`scripts/signal_layers.tcl`),
stands in for it: it passes when every signal and clock net's wires and
vias lie on Metal1 to Metal5 and the only signal shapes above Metal5 are
the pads' own pins, and `make check-cases` shows it failing on a wire on
TopMetal1. Sign-off 1.6d was tried again on release 1.3 and still counts
the bond pads (65 nets above Metal5, every one a bond pad).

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

Release 1.3 (`runs/release_1_3.rst`, commit 5c86083), slow corner (1.08 V,
125 C) with 5% derates unless a row says otherwise. Rows that release 1.3
did not measure give release 1.1's figure (`runs/release_1_1.rst`) and say so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.573 ns | setup WNS +0.046 ns in func and mbist at slow (+1.622 ns in shift and capture, with scan_en timed), hold +0.045 ns at fast; all 84 slack items pass | signoff slack |
| Setup and hold goals | +0.15 ns and +0.03 ns | setup missed (+0.046 ns after four attempts, listed in `signoff/pending`), hold met | signoff goals, `runs/release_1_3.rst` |
| Setup uncertainty | 0.26 ns | applied in every mode; signoff sdc passes | signoff sdc |
| Hold uncertainty | 50 ps | applied; hold passes in every mode and corner, worst +0.045 ns at fast | signoff slack |
| Line, tributary and test port budgets | interface table | constrained from the clock pin, scan_en included in the test views; sdc and slack pass | signoff sdc, slack |
| Clock-pin slew and port register skew | 150 ps at typical, signoff's clocks bar | all 32 clocks items pass | signoff clocks |
| Clock spread, core_clk | within 0.5 ns of the mean at slow, insertion at most 3.0 ns, SRAM pins ahead of the mean | missed: func 2.160 to 2.973 ns (mean 2.493) with the latest SRAM pin at 2.529 ns; shift and capture up to 3.279 ns (0.768 ns over the mean) | `scripts/clock_report.tcl` on sign-off's extraction, `scripts/clock_spread.py` |
| Fanout, slew and capacitance | Liberty's limits | all 37 electrical items pass | signoff electrical |
| Full rate, both directions | 100% | 100; the twelve runs also pass in gate simulation of the final netlist | signoff bench and gatesim |
| Line and branch coverage | 90% | 99.2% of lines, 98.2% of branches (CI run of commit 902ca17) | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 16 of 20 | signoff mutants; `runs/mutant_survivors.rst` |
| Scan | 8 chains | shift of the final netlist passes on every chain in Verilator | `make scan-shift` |
| Memory BIST on the netlist | every SRAM | the bench's mbist run in Verilator with Liberty models, and status 001 through the TAP in Icarus with the kit's cell models | `make mbist-gate mbist-gate-icarus` |
| Power at the workload | 81 mW | 78.63 mW at typical in func (sum of sign-off's instance power); glitch power left out | signoff power |
| Die area | 7,579,009 um2 | missed: 7,851,204 um2 (2,802 um die); the head's flow keeps the frozen 2,753 um die | signoff goals |
| Static IR drop per rail | 1.6% at workload power | not run on release 1.3 (source points off the moved pads); release 1.1: 0.330% on VDD and 0.360% on VSS | signoff ir |
| Current density | 70% of the DC limit | not run on release 1.3; release 1.1: worst Metal1 rail at 53.2% at 1.25 times the workload current | `make current-density grid-report` |
| Flow and sign-off timing | within 30 ps | not run on release 1.3; release 1.1: 40 of 40 endpoints equal | `make correlation` |
| DRC and LVS | clean | LVS passes (27 items); DRC had not ended when this was written (release 1.1: pass) | signoff drc, lvs |
| Antennas | ratio 200 | no net over the ratio | signoff antenna |
| Router violations | 0 | 0 after 8 passes of detailed route (45 min), 0 after the ECO's route and antenna rounds | `runs/release_1_3.rst` |
| Placed cells | 32,000 (estimate) | 70,538 at placement, 76,420 at the end (18,948 buffers, 2,907 of them in clock trees), 1,587,175 um2; utilization 59.88% | signoff placement, `scripts/utilization.tcl` |
| Rebuild time | `make signoff` within 5.5 h | GDS 2 h 56 min from an empty build folder at 10 threads on a loaded machine, sign-off run over 80 min and not ended at writing | `runs/release_1_3.rst` |

The SDF simulations of the netlist (`make gate-sdf-slow gate-sdf-fast`)
last ran on release 1.0 (`runs/gate_sdf.rst`, `runs/release_1_0.rst`).
They were not run on releases 1.1 and 1.3.

## Known weaknesses

| Weakness | Reason | Effect on the user |
|---|---|---|
| DROPPED_BYTES leaves out bytes that trib_rx drops at a full input FIFO | the counter counts the bytes popped while the state memories initialize, and trib_rx holds back its push while the FIFO is full, so a byte that arrives then is lost without a count | a tributary bus that runs faster than the core drains it loses bytes that no register counts; the store alarms still show the channel's trouble |
| The deframer loses a fourth client frame start within one store window | it holds three pending starts per channel, and a fourth replaces the third | that frame start is not marked on the tributary bus, and the channel realigns at the next valid phase; only phases off the count bring a fourth start into a 64-byte store |
| The TAP has no boundary-scan register | the plan gives the TAP IDCODE and the BIST and scan controls only | board interconnect cannot be tested through JTAG (no EXTEST or SAMPLE) |
| Setup margin is 46 ps at slow, under the goal of 150 ps | the deframer's and justification's select nets fan out over half the core, and the registers under the latest gate-copy leaves are clocked up to 0.5 ns after the mean (`runs/release_1_3.rst`) | none at the rated corner; a later change to placement or routing can take the margin away |
| Release 1.3's die is 2,802 um, over the frozen 2,753 um | its floorplan sized the core from the mended RTL's synthesis; the head's flow keeps the frozen outline | release 1.3 misses the die area goal and its IR drop was not checked; a layout of the head is needed |
| The twelve testbench runs take 95 to 185 s together, with the load of the machine | the workload runs sweep every channel over whole line frames | above the 40 s that sign-off advises for repeated runs, so gate simulation and mutation testing are slow |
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

The twelve testbench runs took 185 s together in the release 1.3 sign-off
run, on a loaded machine (63 s in release 1.1's), above the 40 s that
sign-off recommends for repeated runs in gate simulation and mutation
testing. In the CI run of commit 902ca17 the mutation test caught 26 of
the 30 mutants drawn over all modules (the bar is 26) and 16 of the 20
drawn in control logic (the bar is 14).
