Release 1.1: make signoff from a clean checkout
===============================================

Release 1.1 is the design as built by ``make signoff NUM_CORES=8
SIGNOFF_CORES=10`` in a fresh clone of commit 815eb85 (RTL d435bf0), with
``build/`` as an empty link. The run started at 10:45:54 and every figure
below comes from it. The flow is the sixth flow (``sixth_flow.rst``): the
tree stage holds every clock net to 8 loads and repairs clock-pin slew on
global-route parasitics, and the ECO buffers rerouted nets over 70% of
their driver's load limit and repairs with no incremental global route
open. The placement, tree, test-mode hold, global route and route
preparation figures equal the second trial of that record, and detailed
route again reached 0 violations in 6 passes.

Sign-off says **SIGNOFF OPEN**: 27 checks pass, and only routing fails,
on its top_layer item, the tool row of ``signoff/pending``. The clocks and
electrical rows were taken out of ``signoff/pending`` before the run, and
both checks pass. Lock, frozen, rebuilt, levels, faults and record had
nothing to judge (no lock folder beside a fresh clone, nothing frozen, no
rebuilt views, no hardened block, no fault entries, and ``--record`` writes
the record rather than comparing it). ``runs/signoff.csv`` now holds this
run's figures.

::

   PASS  clocks       32 of 32 items passed, 288 s
   PASS  electrical   37 of 37 items passed, 175 s
   PASS  slack        84 of 84 items passed, 210 s
   OPEN  routing      5 of 6 items passed, 690 s
           fail top_layer: 65 nets above Metal5: core_clk on TopMetal2 at 1554.000 2648.000 um, ...
   SIGNOFF OPEN lodestar (not signed off): 27 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Wall time
---------

Stage times are taken from the times at which each stage wrote its
database.

=======================================  ===========  ===============================================
Step                                     Time         Result
=======================================  ===========  ===============================================
synthesis, constraints, floorplan, grid  2 min 0 s    89,747 cells after synthesis
placement and scan stitching             20 min 18 s  70,454 cells, setup +0.128 ns (ideal clocks)
clock tree                               6 min 35 s   setup +0.103 ns, hold +0.030 ns
test-mode hold                           3 min 24 s   hold +0.030 ns in test mode
global route                             4 min 5 s    no overflow, setup -0.148 ns, hold +0.003 ns
route preparation                        4 min 4 s
detailed route                           25 min 12 s  36,063 violations after pass 0, 0 after pass 5
extraction, report, ECO func session     4 min 11 s   setup -0.271 ns and hold -0.106 ns extracted,
                                                      then +0.012 ns and +0.030 ns after repair
ECO test session                         25 min 41 s  route of the changes (1,353 violations to 0 in
                                                      5 passes), antenna rounds (27, 1, 0)
final database and GDS                   4 min 23 s   setup +0.027 ns, hold +0.029 ns
whole ``signoff run --record``           1 h 5 min    SIGNOFF OPEN (the drc check ran 3,914 s of it)
hand-off views and own checks            28 min       16 of 16 steps pass
=======================================  ===========  ===============================================

The rebuild from an empty build folder to GDS took 1 h 40 min at 8
threads, and the whole ``make signoff`` 3 h 13 min (10:45:54 to 13:59),
against 5.5 h. It ended with ``16 passed, 0 failed``. Formal proofs ran on up to 4
other cores of the same machine during the run.

Sign-off
--------

===========  =====================  =====================  =====================
Mode         setup WNS slow (ns)    setup WNS fast (ns)    hold WNS fast (ns)
===========  =====================  =====================  =====================
func         +0.027                 +0.802                 +0.029
mbist        +0.027                 +0.802                 +0.029
shift        +2.510                 +6.783                 +0.029
capture      +2.510                 +6.783                 +0.029
===========  =====================  =====================  =====================

Setup at typical is +0.675 ns in func and mbist. Hold is +0.029 ns at slow
and +0.039 ns at typical. All 84 slack items pass. The worst setup path
runs from justification sample_channel[0] to filter_fill[6]. Its start
register fans out through three levels of buffers and crosses the core
twice, from about x = 870 um to the logic near x = 1,400 um and back to
x = 770 um, with four wire buffers on the way back. The justification
unit's named cells span x = 402 to 1,759 um.

Other figures of the run:

* Clocks: clock-pin slew at typical 103.6 ps at worst, 0 of 13,013 pins
  over 150 ps. Port register skew at most 0.449 ns (tck port registers,
  slow) against 1.2 ns. Insertion of core_clk 2.23 ns at slow by
  sign-off's mean.
* Electrical: every fanout, slew and capacitance item passes at every
  corner.
* DRC: no counted marker. The 866 Pad.fR markers where a bond pad meets
  its I/O cell lie inside the kit's cells and are not counted.
* LVS: 27 items pass, with no open or short.
* IR drop at the workload power: 0.330% on VDD (3.96 mV) and 0.360% on VSS
  (4.32 mV), against 1.6%.
* Power on the workload run at typical: 90.30 mW (clock tree 37.19, pads
  14.81, SRAMs 1.23, leakage 0.03 mW).
* Utilization 61.38%, 77,570 placed cells, 1,631,719 um2 of cells,
  5,765 mm of wire, 0 router violations, 0 antenna violations.
* Bench 18 of 18 items, full_rate_pct 100.0, the twelve runs 62.7 s
  together. Coverage 98.1% of lines and 96.0% of branches. Mutants 26 of
  30 and 18 of 20. Gate simulation of the final netlist, equivalence and
  RTL proofs pass.

Flow and sign-off timing
------------------------

``make correlation`` compares the flow's timing of the ECO database, on
the ECO's extraction at each corner's RC, with sign-off's report. The 20
worst setup endpoints at slow and the 20 worst hold endpoints at fast
agree to 0.000 ns:

::

   endpoint                                             signoff      flow difference
   core.justification.filter_fill[6]$_DFF_PN0_/D          0.027     0.027     0.000
   core.positioner.channel_row[24].rd[0]$_DFF_PN0_/D      0.061     0.061     0.000
   core.framer_monitor.store_data[42]$_DFF_PN0_/D         0.123     0.123     0.000
   ...
   largest difference 0.000 ns

Own checks on the final database
--------------------------------

``make signoff`` ran these in the clone after the sign-off run, and each
passed.

================================  ===========================================================
Command                           Result
================================  ===========================================================
``make handoff``                  every view written; manifest names commit 815eb85, clean
``make scan-shift``               all 8 chains shift through in Verilator (1,625 to 1,627
                                  flops each, and the lockup latch)
``make scan-shift-broken``        chain 0 fails one cycle short, as it must
``make mbist-gate``               bench mbist run passes, Verilator with Liberty models
``make mbist-gate-icarus``        BIST through the TAP passes, Icarus with the kit's models
``make mbist-gate-broken``        the held 2P port fails its own engine alone, as it must
``make current-density``          every strap and via within 70% of the DC limit
``make grid-report``              drop at 1.25 times the workload power 0.412% on VDD and
                                  0.450% on VSS, worst at the core centre; worst strap a
                                  Metal1 rail at 52.2% (VDD) and 53.2% (VSS) of the DC limit,
                                  worst via TopVia1 at 5.0%, worst pad strap TopMetal2 at
                                  9.8%; VDD pads carry 20.0 to 28.4% and VSS pads 16.7 to
                                  32.3%
``make clock-report``             the table below, on the routed extraction
``make clock-spread``             4 of 4 modes within 0.5 ns of the mean and 3.0 ns of
                                  insertion at slow, SRAM pins ahead of the mean
``make utilization``              22,745 buffers, 4,156 clock buffers, 13,013 flops,
                                  679 clock gates
``make signal-layers``            77,035 routed nets on Metal1 to Metal5, 65 pins above on
                                  their own pads
``make correlation``              40 of 40 endpoints equal to sign-off's
``make x-check``                  no unknown output after reset
================================  ===========================================================

The SDF simulations (``make gate-sdf-slow gate-sdf-fast``) are not part of
``make signoff`` and were not run on this release.

Clock arrival at the register clock pins on the routed extraction, from
``scripts/clock_report.tcl``:

=========  =========  ==========================  ===========  ====================
Corner     Mode       core_clk registers (ns)     Mean (ns)    SRAM pins (ns)
=========  =========  ==========================  ===========  ====================
slow       func       2.006 to 2.768              2.367        1.880 to 2.086
slow       shift      1.920 to 2.768              2.356        1.880 to 2.086
fast       func       0.868 to 1.268              1.049        0.822 to 0.988
fast       shift      0.797 to 1.268              1.044        0.822 to 0.988
=========  =========  ==========================  ===========  ====================

Skew and insertion of every clock in func, from the same reports (skew is
the spread of arrival over all sinks, insertion the latest arrival):

==========  =====  ===============  ================  ===============  ================
Clock       Sinks  Skew slow (ns)   Insertion slow    Skew fast (ns)   Insertion fast
==========  =====  ===============  ================  ===============  ================
core_clk    12242  0.888            2.768             0.446            1.268
lrx_clk     366    0.347            1.967             0.207            0.886
trib_clk    336    0.380            2.028             0.238            0.948
tck         93     0.313            2.238             0.229            0.927
==========  =====  ===============  ================  ===============  ================

ltx_clk is generated at its output pin and clocks no register. core_clk's
skew includes the SRAM clock pins, which are clocked early on purpose.

The func registers lie within 0.40 ns of the mean at slow and the TAP's
registers in shift and capture 0.436 ns under it, against 0.5 ns. The
latest register comes at 2.77 ns, against 3.0 ns. Every SRAM clock pin
comes ahead of the register mean, but up to 80 ps after the earliest
register (1.880 to 2.086 ns against 2.006 ns).

Against release 1.0
-------------------

=================================  =================  =================
Figure                             Release 1.0        Release 1.1
=================================  =================  =================
verdict                            OPEN (3 checks)    OPEN (routing)
clock pins over 150 ps, typical    41                 0
worst clock-pin slew, typical      228.6 ps           103.6 ps
worst fanout                       16                 7
worst capacitance, slow            308.8 fF of 300    within limits
setup WNS slow                     +0.043 ns          +0.027 ns
hold WNS fast                      +0.030 ns          +0.029 ns
TAP registers under the mean       0.546 ns           0.436 ns
detailed route passes              8                  6
power                              88.66 mW           90.30 mW
placed cells                       77,220             77,570
make signoff                       3 h 49 min         3 h 13 min
=================================  =================  =================

What failed or went unchecked
-----------------------------

* routing:top_layer, the tool item. ``make signal-layers`` stands in and
  passed.
* Setup margin is 27 ps at slow. The worst path crosses the core twice
  (above); keeping the justification unit's cells together was not tried.
* Some SRAM clock pins come up to 80 ps after the earliest register.
  Sign-off's hold on the SRAM inputs passes.
* The clock report and clock spread judge the core_clk registers only.
  The other clocks are judged by sign-off's port register skew.
* Six mutation survivors remain (``mutant_survivors.rst``). A formal
  proof covers the deframer half of one of them (``mutant_proofs.rst``).
* The SDF simulations were not rerun on this release.
