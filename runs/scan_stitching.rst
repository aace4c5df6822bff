Scan stitching
==============

The flops are swapped for sg13g2_sdfrbpq_1 at the floorplan and stitched
into eight chains after global placement (``flow/lodestar/scan.tcl``). Three
runs on the 48-channel RTL decided how.

Order by place alone
--------------------

The first version sorted all 13,033 flops along one serpentine through the
core and cut it into eight equal chains. The chains came out at 1,629 or
1,630 flops, but placement timing in functional mode gained endpoints that
had not been there::

    setup lrx_clk      endpoints    664 worst -13.834411 total -13.834
    setup tck          endpoints    162 worst -26.438131 total -26.438
    setup path delay   endpoints    412 worst -17.702732 total -104.504

Every failing endpoint was a scan data pin (SCD). OpenSTA checks setup on SCD
whatever the case analysis on scan_en, so a chain that steps from one clock
domain to another is a crossing in functional mode, and the chain heads were
timed from the tin_data pins with their 24 ns trib_clk input delay::

    Startpoint: tin_data[4] (input port clocked by trib_clk)
    Endpoint: core.line_rx_fifo.storage[68]$_DFFE_PN0P_ ... lrx_clk
    -13.834   slack (VIOLATED)

The chains now follow the clocks. Each starts and ends with about 21
trib_clk flops, which meet the tin_data and tout_data budgets, and the
lrx_clk and tck flops form one segment each between core_clk flops, where
the constraints' crossing bounds cover the step. The TDO register, the one
falling-edge flop, gets a lockup latch (sg13g2_dllrq_1, open while the tck
tree is low) in front of it. Synchronizer pairs stay together.

=====================  ================  =================
Placement, setup WNS   by place alone    by clock, then place
=====================  ================  =================
core_clk               0.287             0.287
lrx_clk                -13.834           1.253
tck                    -26.438           5.301
path delay             -17.703           1.981
=====================  ================  =================

The scan enable
---------------

Global route of the clock tree database of that run warned::

    [WARNING GRT-0281] Net core.config_port.queue_entries\[0\].entry_clock_gate.scan_en
    has a large fanout of 13341 terminals.

repair_design leaves a net alone while case analysis holds it constant, and
the functional constraints hold scan_en and test_mode at 0. Placement now
lifts both for repair_design, so their trees are buffered to the fanout
limit of 8 like any other net.

Resets during shift
-------------------

The scan shift simulation (``scripts/scan_shift.sh``) of the placed netlist
failed on every chain, with 7 to 2,523 mismatches a chain. The MBIST hold and
the line and tributary soft resets come from flops, and in test mode the
reset synchronizers pass the reset request straight through, so the
contents of three flops in the chains reset 12,057 of the 13,033 flops while
they shifted. With those three flops tied to 0 in a copy of the netlist,
every chain shifted at its exact length. The reset requests in
``lodestar_core`` now ignore the three flops in test mode.

Not run yet: the scan shift simulation of the final netlist of the current
RTL, and capture.
