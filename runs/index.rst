Runs
====

Each run that decided something has a record beside this table. Timing is
at the slow corner with 5% derates and 0.26 ns of setup uncertainty, setup
as worst and total core_clk slack, hold as worst core_clk slack over both
corners. Ideal clocks before the clock tree, propagated after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``first_placement``, placement
     - placement
     - -0.026 / -0.054
     - not repaired
     - not run
     - not run
     - 1,354,283
   * - ``first_placement``, global route without a tree
     - global route
     - -1.479 / -66.1
     - not repaired
     - 0
     - not run
     - 1,354,283
   * - ``second_placement``, placement
     - placement
     - 0.121 / 0
     - not repaired
     - not run
     - not run
     - 1,376,148
   * - ``second_placement``, clock tree
     - clock tree
     - -0.022 / -0.050
     - 0.031
     - not run
     - not run
     - 1,592,014
   * - ``second_placement``, global route
     - global route
     - -5.884 / -70.5
     - -0.535
     - 0 (34 extra iterations)
     - not run
     - 1,592,014

   * - ``third_placement``, placement
     - placement
     - 0.210 / 0
     - not repaired
     - not run
     - not run
     - 1,383,371
   * - ``third_placement``, clock tree
     - clock tree
     - -0.269 / -1.88
     - 0.031
     - not run
     - not run
     - 1,565,974
   * - ``third_placement``, global route
     - global route
     - -8.590 / -112.9
     - -2.564
     - 0 (extra iterations not logged)
     - not run
     - 1,565,974
   * - ``third_placement``, second run's tree, Metal2 and Metal3 at 0.3
     - global route
     - -1.436 / -30.1
     - -0.205
     - 0 (8 extra iterations)
     - not run
     - 1,592,014
   * - ``third_placement``, third run's tree, Metal2 and Metal3 at 0.3
     - global route
     - -1.517 / -117.2
     - -0.358
     - 0 (5 extra iterations)
     - not run
     - 1,565,974

   * - ``final_placement``, earlier RTL, placement
     - placement
     - 0.163 / 0
     - not repaired
     - not run
     - not run
     - 1,274,638
   * - ``final_placement``, earlier RTL, clock tree
     - clock tree
     - 0.044 / 0
     - 0.032
     - not run
     - not run
     - 1,429,887
   * - ``final_placement``, earlier RTL, global route
     - global route
     - -0.755 / -94.6
     - -0.103
     - 0 (5 extra iterations)
     - not run
     - 1,429,887

   * - ``channel_count``, placement at NCH 48
     - placement
     - 0.163 / 0
     - not repaired
     - not run
     - not run
     - 1,274,638

   * - CI run at commit 368035b, placement at NCH 48
     - placement
     - 0.125 / 0
     - not repaired
     - not run
     - not run
     - 1,274,859

   * - ``final_placement``, placement
     - placement
     - 0.125 / 0
     - not repaired
     - not run
     - not run
     - 1,274,859
   * - ``final_placement``, clock tree
     - clock tree
     - -0.903 / -1.84
     - 0.033
     - not run
     - not run
     - 1,432,772
   * - ``final_placement``, global route
     - global route
     - -1.154 / -13.9
     - -0.470
     - 0 (5 extra iterations)
     - not run
     - 1,432,772

   * - ``scan_stitching``, chains by place alone, placement
     - placement
     - 0.287 / 0 (lrx_clk -13.834, tck -26.438 on scan pins)
     - not repaired
     - not run
     - not run
     - 1,282,229

   * - ``first_route``, placement
     - placement
     - 0.122 / 0
     - not repaired
     - not run
     - not run
     - 1,302,266
   * - ``first_route``, clock tree
     - clock tree
     - 0.153 / 0
     - 0.050
     - not run
     - not run
     - 1,472,972
   * - ``first_route``, global route
     - global route
     - -1.056 / -116.5
     - -0.093
     - 0
     - not run
     - 1,484,958
   * - ``first_route``, detailed route, stopped
     - second pass of detailed route
     - not timed
     - not timed
     - 0
     - 63,517 router violations after the first pass
     - 1,488,746
   * - ``first_route``, global route with 0.65 on Metal2, stopped
     - global route
     - not timed
     - not timed
     - not removed after 104 extra iterations
     - not run
     - 1,475,666

   * - CI run at commit d0d0196, placement at target density 0.50
     - placement
     - 0.316 / 0
     - not repaired
     - not run
     - not run
     - 1,307,963

   * - ``second_route``, placement
     - placement
     - 0.277 / 0
     - not repaired
     - not run
     - not run
     - 1,298,929
   * - ``second_route``, clock tree, 1 ns setup margin
     - clock tree
     - 0.639 / 0
     - 0.050
     - not run
     - not run
     - 1,475,719
   * - ``second_route``, global route, 0.65 on Metal2, stopped
     - global route
     - not timed
     - not timed
     - not removed after 29 extra iterations
     - not run
     - 1,478,021
   * - ``second_route``, global route, 0.5 on Metal2, before hold repair
     - global route
     - -0.440 / -2.5
     - -1.065
     - 0 (6 extra iterations)
     - not run
     - 1,478,021
   * - ``second_route``, global route, after hold repair
     - global route
     - -0.575 / -6.5
     - 0.019
     - 0
     - not run
     - 1,491,460
   * - ``second_route``, detailed route, sign-off timing
     - detailed route, GDS, sign-off
     - -2.003 / -129.6
     - -0.231
     - 0
     - 0 router violations; decks not finished
     - 1,494,890

   * - ``third_route``, clock tree
     - clock tree
     - 0.641 / 0
     - 0.050
     - not run
     - not run
     - 1,474,897
   * - ``third_route``, global route
     - global route
     - -0.322 / -4.3
     - 0.002
     - 0 (6 extra iterations)
     - not run
     - 1,499,192
   * - ``third_route``, detailed route
     - detailed route, 22 passes, separate extraction
     - -0.688 / -22.5
     - -0.071
     - 0
     - 0 router violations; 46 antenna pin violations
     - 1,502,637
   * - ``third_route``, ECO
     - ECO, separate extraction
     - -0.431 / -1.8
     - -0.148
     - 0
     - 0 router violations; 0 antenna violations
     - 1,514,893
   * - ``third_route``, sign-off run
     - GDS, whole signoff run (drc unfinished)
     - -0.946 / -10.0
     - -0.128 (fast)
     - 0
     - 0 router violations; LVS pass; drc not finished
     - 1,514,893
   * - ``second_eco``, second ECO round
     - ECO, separate extraction
     - +0.144 / 0
     - +0.049
     - 0
     - 0 router violations; 0 antenna violations
     - 1,516,436
   * - ``second_eco``, sign-off run
     - GDS with the new fill, whole signoff run, recorded
     - -0.320 / -1.3
     - +0.040 (passes in every mode and corner)
     - 0
     - 0 router violations; DRC and LVS pass
     - 1,516,436
   * - ``second_eco``, third ECO round (trial)
     - ECO, separate extraction
     - +0.520 / 0
     - +0.023
     - 0
     - 0 router violations; 0 antenna violations
     - 1,517,807
   * - ``rc_correlation``, third ECO trial at sign-off's corner RC
     - ECO, per-corner extraction
     - +0.062 / 0 (sign-off's too)
     - +0.015 (sign-off's too)
     - 0
     - not run
     - 1,517,807
   * - ``fourth_flow``, placement
     - placement
     - +0.128 / 0
     - not repaired
     - not run
     - not run
     - 1,401,954
   * - ``fourth_flow``, clock tree
     - clock tree
     - +0.063 / 0
     - +0.030
     - not run
     - not run
     - 1,560,297
   * - ``fourth_flow``, global route
     - stopped in global route
     - not reached
     - not reached
     - not converged with the new tree
     - not run
     - 1,560,297
   * - ``fifth_flow``, global route
     - global route after repair
     - -0.251 / -0.662
     - +0.032
     - 0
     - not run
     - 1,616,962
   * - ``fifth_flow``, detailed route
     - extracted, before the ECO
     - -0.594 / -4.863
     - -0.094
     - 0
     - 0 router violations after 8 passes
     - 1,619,232
   * - ``fifth_flow``, ECO func session
     - ECO, estimates for changed nets
     - +0.134 / 0
     - +0.030
     - 0
     - not run
     - 1,620,540
   * - ``release_1_0``, make signoff from a clean checkout
     - signed-off GDS (SIGNOFF OPEN)
     - +0.043 / 0
     - +0.030
     - 0
     - DRC and LVS pass
     - 1,622,544
   * - ``sixth_flow``, first trial, ECO
     - final database, sign-off checks in part
     - -0.094 / -0.094
     - +0.030
     - 0
     - 0 router violations after 8 passes
     - 1,629,700
   * - ``sixth_flow``, second trial, ECO
     - final database, sign-off checks in part
     - +0.027 / 0
     - +0.029
     - 0
     - 0 router violations after 6 passes
     - 1,629,672
   * - ``release_1_1``, make signoff from a clean checkout
     - signed-off GDS (SIGNOFF OPEN, tool item only)
     - +0.027 / 0
     - +0.029
     - 0
     - DRC and LVS pass
     - 1,631,719
   * - ``release_1_2``, candidate: make signoff from a clean checkout
     - final database; sign-off's slack, power, clocks, electrical and
       goals checks (FAIL), the whole run not ended at writing
     - -0.306 / -0.594
     - +0.026
     - 0
     - 0 router violations after 5 passes; DRC and LVS not read
     - 1,453,363
   * - ``release_1_3``, make signoff from a clean checkout
     - GDS and the whole sign-off run (SIGNOFF FAIL: die area and setup
       goals, IR drop not run)
     - +0.046 / 0
     - +0.045
     - 0
     - 0 router violations after 8 passes; LVS passes, DRC not ended at writing
     - 1,587,175
   * - ``release_1_4``, make signoff of the frozen outline, two ECO rounds
     - GDS and the whole sign-off run (SIGNOFF FAIL: setup slack at slow in
       func and mbist, setup goal)
     - -0.308 / -0.341
     - +0.049
     - 0
     - 0 router violations after 7 passes; DRC (run alone) and LVS pass
     - 1,592,250
   * - ``release_1_5``, release 1.4's route with the ECO in passes timed on a
       global route of the changes
     - GDS and the whole sign-off run (SIGNOFF OPEN: the tool item and the
       setup goal)
     - +0.067 / 0
     - +0.051
     - 0
     - 0 router violations; DRC (main and density rules) and LVS pass
     - 1,593,292
   * - ``release_1_6``, make signoff from an empty folder with the core rings
       5.0 um apart
     - GDS and the whole sign-off run (SIGNOFF OPEN: the tool item and the
       setup goal)
     - +0.110 / 0
     - +0.044
     - 0
     - 0 router violations after 7 passes; DRC (main and density rules),
       LVS and the TopMetal2 wide-line space check pass
     - 1,594,899

From ``rc_correlation`` on, every figure is at sign-off's corner RC
(capacitance times 1.12 at slow and 0.88 at fast); the rows above it are at
the kit's nominal RC, which read setup about 0.46 ns better than sign-off.

``signoff.csv`` holds the figures of the last recorded whole sign-off run,
written by ``signoff run --record`` (release 1.6).
``wide_space.rst`` records the kit's rule TM2.bR, which the core rings of
release 1.5 and earlier broke and which neither sign-off's drc nor the
kit's deck reports, and the project's check of it.
``gate_sdf.rst`` records the gate simulations with SDF.
``flow_checks.rst`` records the flow's own checks on bad inputs, and
``channel_count.rst`` the choice of 48 channels. The first, second and
third placements were made at 63 channels, the later rows at 48. Every
grid before the last ``final_placement`` rows had no strap to the four VDD
pads (``flow_checks.rst``), which the timing at these stages does not
depend on.

``functional_fixes.rst`` records the testbench checks of the five faults
mended after the RTL freeze, on the frozen and the mended RTL.

The record Mutant survivors covers the survivors of the mutation check and
the workload step added for one of them, and the record Mutant proofs the
formal proofs started on them.
