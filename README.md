# Lodestar-MAP

Lodestar-MAP maps 48 E1, T1 or VC-12 tributary channels between a byte-wide
channelized tributary bus (19.44 MHz) and a 16-bit line stream (77.76 MHz)
toward an external OTN framer. Each channel rides in its own fine-grain slot
of the line frame, with the number of client bytes per container chosen from
the fill of the channel's elastic store. The chip is one flat level in IHP
SG13G2 with a 75-pad ring, eight SRAM macros and a core clock of 116.64 MHz.

<img src="runs/release_1_6.png" width="320" alt="Routed design, release 1.6">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs that decided something are
recorded in [runs/](runs/index.rst).

## Status

**Release 1.6** is the layout of the mended RTL (design review rows I-11
and I-21 to I-24) and of the test views that time scan_en (I-25) on the
frozen outline, with the core rings 5.0 um apart (I-26), rebuilt from an
empty build folder by `make signoff` at commit eac6720
(`runs/release_1_6.rst`). Sign-off ends SIGNOFF OPEN, with no check
failing outside `signoff/pending`. Setup holds in every mode and corner,
+0.110 ns at slow in func and mbist, but misses the project's goal of
+0.15 ns. Hold (+0.044 ns at fast), clocks, electrical, antennas, the IR
drop, power, DRC, LVS, equivalence, gate simulation, the bench and mutants
pass, and the die is the frozen 2,753 um. `signoff/pending` holds two
rows: the routing check's tool item (below) and the setup goal, with its
figures.

Releases 1.5 and earlier break the kit's recommended rule TM2.bR
(`lodestar:drc:rule/TM2.bR`): their north and south core rings, two 10 um
TopMetal2 lines, run 4.0 um apart over the whole side, against 5.0 um
beside a line wider than 5.0 um over a run of more than 50 um (the grid
script drew them so from its first version). A DRC report on release
1.5's GDS names two markers, at (1376.88, 363.78) and (1376.88, 2391.84)
um. Neither sign-off's drc nor the kit's deck reports the rule: the deck's
check is shielded by its own wide part and finds nothing, even on two
10 um lines 4.0 um apart. The project's `make wide-space`
(`scripts/wide_space.py`, `runs/wide_space.rst`) measures it, finds the
same two markers on the grid stage of release 1.5's commit and none on
release 1.6, and `make check-cases` shows it failing on such a pair of
lines. Release 1.5's own GDS was not measured by it, since
that build was not kept.

The kit's extra DRC rules are left out of the sign-off configuration, as
a release of over 10,000 cells leaves them out: on release 1.4 they
passed, but one of their decks took 2 h 30 min alone.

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
TopMetal1. Sign-off 1.6d was tried again on release 1.6 and still counts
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

Release 1.6 (`runs/release_1_6.rst`, layout and sign-off at commit
eac6720), slow corner (1.08 V, 125 C) with 5% derates unless a row says
otherwise. Rows that release 1.6 did not measure give an earlier release's
figure and say so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 8.573 ns | met: setup WNS +0.110 ns in func and mbist at slow (deframer write_address_6[2] to a channel_rows[1] gate copy's enable); +0.591 ns at typical, +0.747 ns at fast, +1.776 ns in shift and capture at slow; hold +0.044 ns at fast; 84 of 84 slack items pass | signoff slack |
| Setup and hold goals | +0.15 ns and +0.03 ns | setup missed (+0.110 ns; the best routed figure is +0.133 ns, after release 1.5's first ECO round; listed in `signoff/pending`), hold met | signoff goals, `runs/release_1_6.rst` |
| Setup uncertainty | 0.26 ns | applied in every mode; signoff sdc passes | signoff sdc |
| Hold uncertainty | 50 ps | applied; hold passes in every mode and corner, worst +0.044 ns at fast | signoff slack |
| Line, tributary and test port budgets | interface table | constrained from the clock pin, scan_en included in the test views; sdc passes | signoff sdc |
| Clock-pin slew and port register skew | 150 ps at typical, signoff's clocks bar | all 32 clocks items pass | signoff clocks |
| Clock spread, core_clk | within 0.5 ns of the mean at slow, insertion at most 3.0 ns, SRAM pins ahead of the mean | missed: func and mbist registers 2.204 to 2.948 ns (mean 2.547) with the latest SRAM pin at 2.553 ns, not before the mean; shift and capture registers up to 3.584 ns, 1.004 ns over the mean and over 3.0 ns of insertion (release 1.4 missed it too) | `make clock-report clock-spread` |
| Fanout, slew and capacitance | Liberty's limits | all 37 electrical items pass | signoff electrical |
| Full rate, both directions | 100% | 100; the twelve runs also pass in gate simulation of the final netlist | signoff bench and gatesim |
| Line and branch coverage | 90% | 99.2% of lines, 98.2% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 and 16 of 20 | signoff mutants; `runs/mutant_survivors.rst` |
| Scan | 8 chains | shift of the final netlist passes on every chain in Verilator; the run on a chain with one flop skipped fails as it must | `make scan-shift scan-shift-broken` |
| Memory BIST on the netlist | every SRAM | the bench's mbist run passes in Verilator with Liberty models, and status 001 through the TAP in Icarus with the kit's cell models; the broken copy fails as it must | `make mbist-gate mbist-gate-icarus mbist-gate-broken` |
| Power at the workload | 81 mW | 78.99 mW at typical in func (sum of sign-off's instance power); glitch power left out | signoff power |
| Die area | 7,579,009 um2 | 7,579,009 um2, the frozen 2,753 um die | signoff goals |
| Static IR drop per rail | 1.6% at workload power | 0.41% on VDD and 0.34% on VSS (4.87 mV and 4.11 mV) | signoff ir |
| Current density | 70% of the DC limit | worst Metal1 rail at 33.6% (VSS) and 31.0% (VDD) at 1.25 times the workload current, no segment or via over | `make current-density grid-report` |
| Flow and sign-off timing | within 30 ps | 40 of 40 endpoints equal (20 worst setup at slow, 20 worst hold at fast; largest difference 0.000 ns) | `make correlation` |
| DRC and LVS | clean | DRC passes on the kit's main and density rules, LVS passes (27 items); the extra rules, left out of the configuration, passed on release 1.4; TopMetal2 space beside wide lines (TM2.bR, not reported by sign-off or the kit's deck): no marker | signoff drc, lvs; `make wide-space` |
| Antennas | ratio 200 | no net over the ratio | signoff antenna |
| Router violations | 0 | 0 after 7 passes of detailed route, 0 after each ECO round's route and antenna rounds | `runs/release_1_6.rst` |
| Placed cells | 32,000 (estimate) | 76,833 at the end (19,360 buffers, 2,902 of them in clock trees), 1,594,899 um2; utilization 63.01% | signoff placement, `scripts/utilization.tcl` |
| Rebuild time | `make signoff` within 5.5 h | met: 4 h 40 min from an empty folder (GDS after 3 h 31 min at 8 threads, the end of the sign-off run after 4 h 6 min at 12), 15 of its 16 steps passed, clock-spread failed (above) | `runs/release_1_6.rst` |

The SDF simulations of the netlist (`make gate-sdf-slow gate-sdf-fast`)
ran on release 1.4 (`runs/gate_sdf.rst`), not on releases 1.5 or 1.6. Scan shift
passes with the slow and the fast SDF, and so do the BIST runs through the
TAP.

## Known weaknesses

| Weakness | Reason | Effect on the user |
|---|---|---|
| DROPPED_BYTES leaves out bytes that trib_rx drops at a full input FIFO | the counter counts the bytes popped while the state memories initialize, and trib_rx holds back its push while the FIFO is full, so a byte that arrives then is lost without a count | a tributary bus that runs faster than the core drains it loses bytes that no register counts; the store alarms still show the channel's trouble |
| The deframer loses a fourth client frame start within one store window | it holds three pending starts per channel, and a fourth replaces the third | that frame start is not marked on the tributary bus, and the channel realigns at the next valid phase; only phases off the count bring a fourth start into a 64-byte store |
| The TAP has no boundary-scan register | the plan gives the TAP IDCODE and the BIST and scan controls only | board interconnect cannot be tested through JTAG (no EXTEST or SAMPLE) |
| The setup margin at slow is +0.110 ns in release 1.6, against a goal of +0.15 ns | the global route still reads the nets that the ECO changes lighter than their extraction (the last pass read +0.188 ns, the extraction +0.110 ns); gated clock branches reach their registers 0.16 ns after free ones at the median in release 1.5 (`runs/release_1_5.rst`, `runs/release_1_6.rst`) | at 1.08 V and 125 C the deframer's worst path has 110 ps to spare at 116.64 MHz; at typical the margin is +0.591 ns |
| The twelve testbench runs take 95 to 235 s together, with the load of the machine (155 s in the release 1.6 sign-off run) | the workload runs sweep every channel over whole line frames | above the 40 s that sign-off advises for repeated runs, so gate simulation and mutation testing are slow |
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
| `make eco` | two rounds, each on the routed database against its extraction at each corner's RC: slew, capacitance, setup and hold repair in func in up to five passes, each pass timed on a global route of its changes, then hold repair in the test modes, the route of the changes and antenna rounds; `make gds` takes the second round's database |
| `make gds` | the final database and the GDS with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pad order in `build/lodestar/handoff/` |
| `make signoff` | a clean rebuild to GDS, the whole `signoff run --record` (commit `runs/signoff.csv` after it), the TopMetal2 wide-line space check, the hand-off views and the project's own scripts (scan shift, BIST on the netlist, current density, grid report, clock spread, utilization, signal layers, flow and sign-off timing side by side, four-state check) |
| `make check-cases` | the project's own checks on bad inputs (signal layers, grid report, clock spread, TopMetal2 space beside wide lines); part of `make ci` |
| `make wide-space` | fails on any TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50 um (the kit's rule TM2.bR, which neither sign-off's drc nor the kit's deck reports) in the final GDS (`scripts/wide_space.py`, `runs/wide_space.rst`) |
| `make clock-spread` | fails unless the core_clk registers lie within 0.5 ns of their mean and 3.0 ns of insertion at slow in every mode, with every SRAM clock pin ahead of that mean (reads the reports of `make clock-report`) |
| `make grid-report` | IR drop, current density and pad currents of the last sign-off run, with drop maps, into `build/lodestar/reports/grid/` |

Each flow stage saves a database in `build/lodestar/` and is redone only when
the content of one of its inputs changes.

The twelve testbench runs took 155 s together in the release 1.6 sign-off
run (234 s in release 1.5's on a loaded machine, 63 s in release 1.1's),
above the 40 s that sign-off recommends for repeated runs in gate
simulation and mutation testing. In the release 1.6 sign-off run the
mutation test caught 26 of
the 30 mutants drawn over all modules (the bar is 26) and 16 of the 20
drawn in control logic (the bar is 14).
