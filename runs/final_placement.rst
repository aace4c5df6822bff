Placement of the committed netlist
==================================

This run took the RTL as committed at ``c4d5079`` (48 channels), with the
settings that the earlier runs left: density 0.60, the slew limit and
setup margin at placement, the clock trunk buffered every 200 um, and 0.3
of routing adjustment on Metal2 and Metal3. Its grid is the first with
straps to the four VDD pads (``flow_checks.rst``). It ran
``make global_route`` from synthesis, then ``make check-floorplan`` and
``signoff run signoff/lodestar.toml --early build/lodestar/3_place.odb``.
An earlier run of this record, on the RTL of two hours before and without
the VDD pad straps, is replaced by this one. Its figures stay in the run
table.

.. image:: final_placement.png
   :width: 400

Size
----

Synthesis gave 90,255 cells, 52,932 of them other than buffers, with
13,033 flip-flops and 307 clock gates. After the synthesis buffers were
removed and the scan flops swapped in, the cells took 1,176,740 um2 and the
macros 803,556 um2. At 52% of the core less the keep-out that makes a core
of 1,992.00 x 1,992.06 um with a keep-out of 400.68 um, and a die of
2,753 um, which the core sets rather than the pad rows. The corridors came
out at 282 um (ingress) and 414 um (egress).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Cells (buffers)
     - 64,059 (10,076)
     - 68,243 (13,393)
     - 68,243 (13,393)
   * - Cell area
     - 1,274,859 um2
     - 1,432,772 um2
     - 1,432,772 um2
   * - Utilization, core less keep-out
     - 54.6% (52.0% at the start)
     - 58.7%
     - 58.7%
   * - core_clk setup, worst / total
     - 0.125 / 0 ns
     - -0.903 / -1.84 ns
     - -1.154 / -13.9 ns
   * - core_clk hold, worst / total
     - not repaired
     - 0.033 / 0 ns
     - -0.470 / -35.2 ns
   * - lrx_clk, trib_clk, tck setup, worst
     - 2.52, 20.1, 5.30 ns
     - 2.49, 19.9, 4.53 ns
     - 1.74, 19.8, 4.52 ns
   * - Crossings, worst
     - 2.62 ns
     - 2.61 ns
     - 2.14 ns
   * - Overflow
     - not run
     - not run
     - 0, 5 extra iterations, 63 s

Both corners were loaded, with 5% derates and 0.26 ns of setup
uncertainty, ideal clocks at placement and propagated after the tree. The
worst path after the tree ends at ``framer_monitor.alarm_value``, and three
``framer_monitor.store_data`` bits follow it between -0.32 and -0.14 ns;
every other endpoint meets setup. The floorplan check passed::

    core 1992.00 x 1992.06 um, keep-out 400.68 um, start utilization 0.520, 75 pads, 8 macros
    floorplan check passed

Global route used 26% of Metal2 and Metal3 and 16% of all tracks. The
guide map is even except for the egress row's gap and the north band
above it, where the configuration port meets the egress units:

.. image:: final_congestion.png
   :width: 400

Ports
-----

With one corner loaded (``make ports``), on the global route database:

.. list-table::
   :header-rows: 1

   * - Corner
     - ltx setup
     - ltx hold
     - tout hold
   * - slow
     - 0.367 ns
     - 5.073 ns
     - 2.819 ns
   * - fast
     - 0.694 ns
     - 5.273 ns
     - 0.365 ns

Clock tree and SRAMs
--------------------

The tree has 3,269 ``sg13g2_buf_16`` and 17 ``sg13g2_buf_8`` cells and 570
inverters, and hold repair added 297 delay cells. At the slow corner the
registers are clocked 2.53 to 3.95 ns after the pin (mean 2.87 ns) and the
SRAMs 2.22 to 2.35 ns, so the SRAMs run about 0.55 ns early. After the tree:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst endpoint
     - Slack
   * - Read, setup
     - ``positioner.even_word[12]``
     - 0.961 ns
   * - Read, hold
     - ``mbist.justification_engine.dout_captured[53]``
     - 0.841 ns
   * - Write and address, setup
     - ``framer_state.memory/A_ADDR[1]``
     - 3.063 ns
   * - Write and address, hold
     - ``egress_store_odd.memory/A_DIN[3]``
     - 0.033 ns

Early sign-off
--------------

The early run passed ``lock``, ``exceptions`` (3 of 3), ``constrained``
(33 of 33) and ``sdc`` (41 of 41), with the verdict SIGNOFF PARTIAL.

Not checked
-----------

No repair ran after global route, so its -1.15 ns of setup and -0.47 ns of
hold are what repair there must take up. Detailed routing, antennas, the
grid's IR drop and current density, and the scan chains were not run. The
ltx figures in the stage reports, with both corners loaded, are not valid
and are left out here.
