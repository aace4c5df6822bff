First route
===========

The first run of the scan-stitched netlist through every stage to detailed
route, at commit 227268c (the test-mode reset fix) with the flow of
e8d8ef0, 8 threads to global route and 12 for detailed route. Timing is
core_clk at the slow corner as in the table of runs; the test-mode lines
are the hold repair in test mode (core_clk at 40 ns on every tree).

=====================================  ==========  ==========  =========  =========
Stage                                  Setup WNS   Setup TNS   Hold WNS   Cells
=====================================  ==========  ==========  =========  =========
placement, ideal clocks                +0.122      0           not rep.   67,251
clock tree, 0.2 ns setup margin        +0.153      0           +0.050     72,301
test-mode hold, before and after       test mode   test mode   -0.515     72,466
                                                               +0.050
global route, before hold repair       -0.745      -39.9       -0.415     72,466
global route, after hold repair        -1.056      -116.5      -0.093     73,035
route preparation, test-mode hold      test mode   test mode   -0.160     73,267
                                                               +0.001
=====================================  ==========  ==========  =========  =========

Global route had no overflow. Route preparation inserted 232 hold buffers in
test mode, 203 and then 15 antenna diodes and 122 jumpers, after which
global route found no antenna violation, and 133,320 fillers.

Global route repair
-------------------

The first version of the global route stage ran repair_design, setup and
hold repair on global-route parasitics. repair_design printed its first
line and then legalized the whole design after each buffer::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     70646
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Diamond Move Success:          70066 (100.00%)

It had done four such passes after more than 30 minutes and was stopped.
The stage now repairs hold only, and setup is left to the routed database.
The hold buffers cost 0.31 ns of setup at global route, since many hold
endpoints share their fan-in with the worst setup paths.

Detailed route
--------------

The first optimization pass took 25 minutes and ended with 63,517
violations, most of them on Metal2::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  16634      0   1135      0    751      0    141
    Recheck            123      0   7750      0   4282      0   1528      0   1113
    Short                0     94  21798    170   6129     17   1291      6    547
    Total wire length on LAYER Metal2 = 1723142 um.
    Total wire length on LAYER Metal3 = 2117076 um.
    Total wire length on LAYER Metal4 = 781496 um.
    Total wire length on LAYER Metal5 = 712793 um.

Metal2 is the lower vertical layer and takes every pin access from Metal1,
yet global route had left it only 30% of its tracks free, and it carried
more than twice the wire of Metal4. The run was stopped 10% into the second
pass, at 63,517 violations, since at 25 minutes a pass it could not finish
in this session.

Global route with more of Metal2 free
-------------------------------------

Global route was then run again from the hold-repaired clock tree database
with adjustments of 0.65 on Metal2 and 0.5 on Metal3, which sends vertical
wires to Metal4. It left Metal2 a third of its tracks::

    Layer     Direction    Original      Derated      Resource
    Metal2     Vertical      1182744        391227          66.92%
    Metal3     Horizontal    1493121        714375          52.16%
    Metal4     Vertical      1194168        953806          20.13%
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net:
    clknet_0_core.pacer.channel_rows\[28\].row_clock

After 104 extra iterations, and two clock nets stripped of their wider
rule, the overflow was still not removed, and the run was stopped. The SRAM
rows leave vertical wires only their gaps on Metal2 and Metal4, so this
design cannot give Metal2 up to the extent that a block without macro rows
can. ``flow/lodestar/route.tcl`` is back at the placement's adjustments.

The placement
-------------

.. image:: first_route.png
   :width: 400

The picture of the route preparation database (``flow/image.tcl``) shows
the cause. The standard cells sit in one dense block in the middle of the
core, and the corners and the bands beside the SRAM rows are empty. The
cells fill 43% of the core less macros and keep-out after placement and 49%
after the tree and repairs, but the placement target density of 0.60 let
the global placer pack them at 60% and leave the rest of the rows free, so
every pin access and every vertical wire of the block competes for the
same Metal2 tracks. The target is now 0.50, the final fill, so that the
cells spread over the whole core. That setting has been run through
placement in CI only (the clean-checkout run at commit d0d0196), where
core_clk setup at placement came out at +0.316 ns against +0.122 ns, with
67,580 cells, and the cells now reach most of the rows:

.. image:: placement_density50.png
   :width: 400

The route with it is the next run.

Not run on this database: detailed route to the end, fill, GDS, and every
sign-off check that needs them.
