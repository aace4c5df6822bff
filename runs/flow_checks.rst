Flow checks on bad inputs
=========================

The flow through placement stops on four faults, and
``scripts/check_floorplan.tcl`` holds the placed database to the floorplan
targets. Each check was run once on a damaged input and once on the good
one, against the placed database of the first placement
(``first_placement.rst``). The damaged inputs were made by one-off scripts
outside the project and are described here instead.

Flow checks
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check
     - Result
   * - A constraint that matches nothing
     - ``tin_sync`` misspelled ``tin_sink`` in a copy of the functional SDC
     - ``read_constraints`` (``flow/common.tcl``)
     - fails
   * - Unconstrained endpoints
     - the tributary input delays taken out of a copy of the functional SDC
     - ``check_constraints``
     - fails
   * - An illegal macro
     - ``framer_state`` turned to R180
     - ``check_macros``
     - fails
   * - An unconnected supply pin
     - ``VDDARRAY!`` of one store disconnected
     - ``check_supplies``
     - fails
   * - A supply pin off the grid
     - none needed: the second placement put a cell under the keep-out's
       edge, where its VSS rail had been cut
     - ``check_supplies``
     - fails
   * - A supply pad off the grid
     - none needed: the grid of the first four runs had no strap to any VDD
       pad
     - ``check_supplies``
     - fails

The tool's lines::

    constraints of mode func: Error: func_misspelled.sdc, 44 get_ports tin_sink matches nothing
    20 findings in mode func: / input ports missing set_input_delay: tin_data[0] / ...
    illegal macros: / core.framer_state.memory is in R180 / core.framer_state.memory is off the site grid
    1 supply pins are not connected: / core.egress_store_even.memory/VDDARRAY! is unconnected
    [WARNING PSM-0039] Unconnected instance _114335_/VSS at location (2263.656um, 2014.410um).
    the VSS grid does not reach every shape and pin: PSM-0069

The last one was a real fault. The grid stage ran ``check_power_grid`` only
before placement, when no cell stood in the row under the keep-out, and the
Metal1 obstruction of the keep-out had taken that row's upper rail east of
the keep-out's west edge. ``check_supplies`` now runs ``check_power_grid``
on VDD and VSS after every stage that adds cells, and the floorplan cuts
that row where it meets the keep-out.

``check_power_grid`` passed on a grid that reached no VDD pad at all, so
``check_supplies`` also asks for a strap of each core supply net on each of
its pads. On the grid of the earlier runs it failed::

    supply pads off the grid:
      no VDD strap reaches pad pad_vdd_east
      no VDD strap reaches pad pad_vdd_north
      no VDD strap reaches pad pad_vdd_south
      no VDD strap reaches pad pad_vdd_west

pdngen had joined the ring to the supply bus of every other pad, and the
VSS ring to the VSS pads, but not the VDD ring to the VDD pads, whose
TopMetal2 obstruction covers the place it uses. ``flow/lodestar/grid.tcl``
now draws those four joints itself, with the VDD ring outside the VSS ring
so that no joint crosses the other net. A search of every VDD and VSS shape
outside the core found no overlap between the two nets.

The first version of the strict object finders failed only when a whole
``get_ports`` call matched nothing, so the misspelled port passed, because
the same call also named ``tin_data[*]`` and ``tin_valid``. The finders now
try each pattern of a call on its own, and the misspelling is caught.
On the good inputs all four checks passed, and every mode's constraints
were read and checked clean (``make constraints``).

Floorplan check
---------------

A copy of the placed database had ``framer_state`` turned to R180 and one
inverter moved into the keep-out::

    core 2039.04 x 2041.20 um, keep-out 408.24 um, start utilization 0.519, 75 pads, 8 macros
    floorplan check FAILED:
      instance _078952_ lies in the keep-out
      core.framer_state.memory is in R180
      core.framer_state.memory is in R180, its row faces R0

It exits with 1. A second copy had the ``lrx_sof`` and ``ltx_sof`` pads
swapped::

    floorplan check FAILED:
      lrx_sof is on the south side, not east
      ltx_sof is on the east side, not south

The scan chain part walks each chain back from its tout_data mux to its
tin_data pad. On the grid database of the current RTL, which has scan flops
but no chains yet, it fails::

    scan chains: 0, 0, 0, 0, 0, 0, 0, 0 flops, 13033 scan flops
    floorplan check FAILED:
      scan enable of core.config_port.cfg_tx_count\[0\]$_DFFE_PN0P_ does not come from the scan_en pad
      chain 0 is broken after 0 flops
      ...
      13033 scan flops are in no chain

On the placed database it gives ``scan chains: 1630, 1629, 1629, 1629,
1629, 1628, 1629, 1630 flops, 13033 scan flops``.

On the good database it prints ``floorplan check passed``
and exits with 0, and with a database path that does not exist it stops
with ``no database to check`` and exits with 1.

Not checked
-----------

The supply pad count and the routing layer rule were not seen to fail,
since no damaged input was made for them. The routing layer rule has
nothing to judge before detailed routing.
