# Lodestar-MAP

Lodestar-MAP maps 48 E1, T1 or VC-12 tributary channels between a byte-wide
channelized tributary bus (19.44 MHz) and a 16-bit line stream (77.76 MHz)
toward an external OTN framer. Each channel rides in its own fine-grain slot
of the line frame, with the number of client bytes per container chosen from
the fill of the channel's elastic store. The chip is one flat level in IHP
SG13G2 with a 75-pad ring, eight SRAM macros and a core clock of 116.64 MHz.

<img src="runs/fifth_flow.png" width="320" alt="Routed design, fifth flow">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst). Runs that decided something are
recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The RTL is frozen. The latest whole
sign-off run is of the third route after its second ECO round, built by
the flow of commit ace4ea2 (`runs/second_eco.rst`): it passed every check
but four, each listed in `signoff/pending` with its figure and cause. They
are slack (setup -0.32 ns at slow on 11 endpoints, hold met in every mode
and corner), electrical (slew on 14 pins and capacitance on 9 at slow),
clocks (port register skew of 1.74 ns against 1.2 ns in the scan modes)
and routing, whose top layer item counts the bond pads on TopMetal2 and
is a tool item. DRC and LVS passed. The figures in the table below are
from that run unless a row names another.

The flow has since changed at the causes of those misses:

- Every timing step now uses sign-off's corner RC. On the same routed
  database, the flow's 20 worst setup and 20 worst hold endpoints equal
  sign-off's to the picosecond, where the flow had read setup 0.46 ns
  better (`runs/rc_correlation.rst`). The repair margins that hid the gap
  are down to 0.1 ns of setup and 0.03 ns of hold, with 20% slew and
  capacitance margins and no buf_1 among repair cells.
- Every SRAM signal pin has its own fixed buffer in front of it, so the
  2P outputs drive one short net and every SRAM input has its driver at
  the pin.
- The core_clk tree is rebuilt without the tree builder's double-spacing
  rule, which had kept global route from converging. Clock gates whose
  registers lie on both sides of an SRAM row get a copy for each side,
  and the tree is balanced and repaired on global-route parasitics, since
  placement estimates miss the detours round the SRAM band. On the global
  route's parasitics the func registers lie within 0.38 ns of the mean at
  slow with 2.81 ns of insertion; the scan modes reach 0.53 ns under the
  mean, against 0.5 (`runs/fifth_flow.rst`).
- The north and south VSS pads now reach the VSS ring by their own
  straps. The grid report found them carrying 8.1% and 10.6% of the VSS
  current, and the grid stage with the fix gives about 17% and 23%.
- The three ECO rounds are one ECO stage of two sessions (func repair,
  then test-mode hold repair and the route).

The new flow then built the design from synthesis to GDS (`runs/fifth_flow.rst`,
flow 4e284c9, 8 threads, about 3 h 20 min in all): placement 29 min, tree
9 min, global route 6 min without overflow, detailed route 49 min with 0
violations after 8 passes (the third route took 22 passes and 2 h 50 min),
the ECO 59 min and the GDS 12 min. On the final wires setup is +0.043 ns at
slow and hold +0.030 ns at fast. A whole sign-off run of that GDS was
started; when this was committed its slack check had passed every mode and
corner with the same figures, its clocks check passed port register skew
in every mode, the electrical check had failed on two tree root buffers
with a fanout of 16 and one enable net at 308.8 fF, and the clocks check
on 41 clock pins over 150 ps of slew at typical (all in `signoff/pending`). The rest of that run, and so its verdict and the
wall time of `make signoff` from a clean checkout, were still to come.

Sign-off's routing check counts the chip's ports against Metal5 and fails
on any padded layout, since the kit puts the bond pads on TopMetal2. The
project's own check, `make signal-layers` (`scripts/signal_layers.tcl`),
stands in for it: it passes when every signal and clock net's wires and
vias lie on Metal1 to Metal5 and the only signal shapes above Metal5 are
the pads' own pins, and `make check-cases` shows it failing on a wire on
TopMetal1. On the trial third ECO database it passed with 73,552 routed
nets and 65 port pins, each on its own bond pad.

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
| Core clock | 8.573 ns | new flow: setup WNS +0.043 ns in func and mbist at slow, hold +0.030 ns at fast, every mode and corner passes (the second ECO had -0.320 ns on 11 endpoints) | signoff slack of the run in progress, `runs/fifth_flow.rst`, flow 4e284c9; earlier `runs/second_eco.rst`, flow ace4ea2 |
| Setup uncertainty | 0.26 ns | applied in every mode; signoff sdc passes | signoff sdc, `runs/second_eco.rst`, flow ace4ea2 |
| Hold uncertainty | 50 ps | applied; hold passes in every mode and corner, worst +0.040 ns (new flow +0.030 ns) | same run; new flow as above |
| Line receive input delay | 5.8 ns | constrained from the clock pin; signoff sdc and slack pass on every lrx port | same run |
| Line transmit output delay | 5.1 ns | constrained against the forwarded ltx_clk; no ltx port among signoff's slack misses | same run |
| Tributary input and output delay | 24 ns and 26 ns | constrained from the clock pin; signoff sdc passes, no trib port among the slack misses | same run |
| Clock-pin slew | 150 ps at typical | passed in the second ECO's run after its clock split; the new flow has 41 of 13,013 pins over, worst 228.6 ps | signoff clocks of the run in progress, `runs/fifth_flow.rst` |
| Port register skew | signoff's clocks bar | new flow: passes in every mode and corner (the second ECO read 1.742 ns at slow against 1.2 ns in shift and capture) | signoff clocks of the run in progress, `runs/fifth_flow.rst` |
| Clock spread per clock | (reported) | core_clk 2.384 to 4.154 ns at slow (SRAM pins 2.384 to 2.540), lrx_clk 2.017 to 2.445, trib_clk 1.872 to 2.235, tck 1.470 to 1.657; placement estimates | `make clock-report` on the second ECO database |
| Full rate, both directions | 100% | full_rate_pct 100.0; the twelve runs also pass in gate simulation of the final netlist | signoff bench and gatesim, second ECO run; both pass again in the new flow's run |
| Line and branch coverage | 90% | coverage passes at the frozen RTL (97.9% of lines, 95.8% of branches at commit 0f4d120) | signoff coverage, same run |
| Scan | 8 chains | 8 chains of 1,625 to 1,627 flops (13,012 scan flops and one lockup latch); shift simulation of the netlist passes on all 8 chains in Verilator | `make scan-shift` on the trial third ECO netlist |
| Memory BIST on the netlist | every SRAM, both 2P ports | status 001 through the TAP in Icarus with the kit's cell models, and in the bench's mbist run in Verilator with Liberty models; with one 2P port B held at zero only that engine fails. Verilator with the kit's models fails, because it turns the kit flop primitive's clock rows into blocking assignments and the SRAM models then sample after the edge. With SDF in Icarus, BIST through the TAP passes at slow and fast and scan shift at slow (fast not run); the Icarus copy of the SDF merges each SRAM bus's bit paths and leaves out wire delays, and Icarus runs no timing checks | `make mbist-gate mbist-gate-icarus mbist-gate-broken`, same netlist; `runs/gate_sdf.rst` |
| Power at the workload | (reported) | 83.59 mW at typical in func on the workload run (internal 59.40, switching 24.17, leakage 0.02 mW; clock tree 32.72, pads 14.22, SRAMs 1.17 mW); glitch power left out | signoff power, same run |
| Static IR drop per rail | 1.6% at workload power, 2% at 1.25 times | 0.30% on VDD and 0.39% on VSS; at 1.25 times 0.379% and 0.485% (worst VDD point at the core centre, worst VSS near the south edge); signoff ir passes | signoff ir and `make grid-report`, same run |
| Supply pad currents | the four sides share the load | VDD pads 19.7 to 28.3%; VSS north and south pads only 8.1% and 10.6%, since their straps did not reach the VSS ring (fixed in the grid since, 17 to 23% at the grid stage) | `make grid-report`, same run |
| Current density | 70% of DC limit | with currents times 1.25, worst strap a Metal1 rail segment at 40.9% of the DC limit, worst via TopVia1 at 4.6%, worst pad strap TopMetal2 at 8.9% | `make grid-report` on that run |
| DRC and LVS | clean | both pass: LVS 27 items; DRC no counted marker in the density, main and extra decks (866 Pad.fR markers at the kit's bond pads on its I/O cells noted, not counted) | signoff lvs and drc, same run |
| Antennas | ratio 200 | no net over the ratio | signoff antenna, same run |
| Router violations | 0 | 0 after 22 passes, and 0 after each ECO's route and antenna rounds; the new flow: 0 after 8 passes in 39 min | `runs/third_route.rst`, `runs/second_eco.rst`; `runs/fifth_flow.rst`, flow 4e284c9 |
| Placed cells | 32,000 (estimate) | 66,458 at placement, 73,729 after the tree, repairs and two ECO rounds (16,594 buffers), 1,516,436 um2; utilization 60.95% | `runs/second_eco.rst`, RTL d435bf0, flow ace4ea2, `make utilization` |

## Known weaknesses

| Weakness | Reason | Effect on the user |
|---|---|---|
| DROPPED_BYTES leaves out bytes that trib_rx drops at a full input FIFO | the counter counts the bytes popped while the state memories initialize, and trib_rx holds back its push while the FIFO is full, so a byte that arrives then is lost without a count | a tributary bus that runs faster than the core drains it loses bytes that no register counts; the store alarms still show the channel's trouble |
| The deframer loses a third unpredicted client frame start within one store window | it holds two pending starts per window | that frame start is not marked on the tributary bus, and the channel realigns at the next valid phase; it takes a corrupt or misaligned line to bring three starts in one window |
| The configuration slot accepts up to floor(P / 8) packets, not min(37, floor(P / 8)) | the deframer and config_port compare the count with floor(P / 8) alone; at 63 channels both are 37, at the built 48 channels the RTL takes up to 49 (seen in a Verilator run of the chip top, where counts of 38 and 49 were executed and only 50 was rejected) | a host that sends 38 to 49 packets in one frame has them executed and answered, where the interface specification says the frame is rejected and PACKET_ERRORS counts it; the testbench never sends more than 37, so no bench run covers it |
| The TAP has no boundary-scan register | the plan gives the TAP IDCODE and the BIST and scan controls only | board interconnect cannot be tested through JTAG (no EXTEST or SAMPLE) |
| The twelve testbench runs take 90 to 127 s together | the workload runs sweep every channel over whole line frames | above the 40 s that sign-off advises for repeated runs, so gate simulation and mutation testing are slow |
| The 2P SRAMs' B_MEN comes through the read/write collision compare | the enable is gated combinationally, about 1.8 ns of logic | it stays one of the longer SRAM input paths; the new SRAM pin buffers give it a driver at the pin |
| The bench's mbist run fails in Verilator with the kit's cell models | Verilator turns the kit flop primitive's clock rows into blocking assignments, so the SRAM models sample the flops after the edge | the netlist BIST runs in Icarus with the kit's models and in Verilator with Liberty models instead |
| Four mutants survive the full draw and two the control draw | in the full draw deframer first_address bit 6 on start_drop, line_tx_fifo storage, pacer_event_held and the core reset synchronizer's second stage, in the control draw framer_monitor commit and state_init init_address after MBIST. None of them changes what the specifications let a user see (argued from the RTL in the run record Mutant survivors), so no test can catch them | none at the pins, except that the state_init mutant shortens the pass after MBIST by 2 core cycles |

## Building and testing

The tools the project needs are the installed `signoff` command (the
project's sign-off), Yosys, OpenROAD, Verilator, KLayout and the IHP SG13G2
kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` |
| `make ci` | model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the checks on bad inputs, the flow through placement, the floorplan and scan chain check and `signoff run --early` on the placed database |
| `tb/run.sh [run ...]` | builds the testbench in Verilator and runs the twelve runs |
| `scripts/xcheck.sh` | four-state simulation of the RTL in Icarus: no output unknown after reset |
| `make place` | synthesis, floorplan with pads and grid, placement and scan stitching into `build/lodestar/` |
| `make route` | clock tree, hold repair in functional and test mode, global and detailed route |
| `make eco` | slew, capacitance, setup and hold repair in func, then hold repair in the test modes, on the routed database against its extraction at each corner's RC, with an incremental route and antenna rounds after it; `make gds` takes its database |
| `make gds` | the final database and the GDS with seal ring and fill |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pad order in `build/lodestar/handoff/` |
| `make signoff` | a clean rebuild to GDS, the whole `signoff run`, the hand-off views and the project's own scripts (scan shift, BIST on the netlist, current density, grid report, clock spread, utilization, signal layers, flow and sign-off timing side by side, four-state check) |
| `make check-cases` | the project's own checks on bad inputs (signal layers, grid report); part of `make ci` |
| `make grid-report` | IR drop, current density and pad currents of the last sign-off run, with drop maps, into `build/lodestar/reports/grid/` |

Each flow stage saves a database in `build/lodestar/` and is redone only when
the content of one of its inputs changes.

The twelve testbench runs take about 105 s together in sign-off on this
machine, above the 40 s that sign-off recommends for repeated runs in gate
simulation and mutation testing. The mutation test catches 26 of the 30
mutants drawn over all modules (the bar is 26) and 18 of the 20 drawn in
control logic (the bar is 14).
