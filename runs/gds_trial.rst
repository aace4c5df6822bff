GDS trial
=========

The final stage (``flow/6_final.tcl``) and the stream-out (``flow/gds.py``)
were first run on a copy of the global-route database of the earlier RTL,
which had no fillers and no detailed wires, to find the stream-out's own
faults before a routed database existed. The kit's main DRC deck then ran
on the result with two threads (``--disable_extra_rules``), once as it was
(45 minutes) and once on a copy with fillers placed (81 minutes).

The stream-out takes 1.7 to 2 minutes. It fails on a via of the DEF
without a layout, on a cell without a GDS and on a port without a label,
and each was seen to fail on a doctored input.

==============================  ============  =====================  ======================================
Rule                            Trial         Trial with fillers     Cause
==============================  ============  =====================  ======================================
NW.b                            5,131         0                      gaps between cells without fillers
M1Fil.h                         1             0                      Metal1 density over the keep-out
M2Fil.h                         1             0                      Metal2 density in the northeast corner
TV2.a, TV2.b                    10, 10        10, 10                 the west VDD pad joint's via array
Pad.fR                          866           866                    bond pad against the I/O cell
metal1_pin_Offgrid              3,596         3,596                  inside the kit's 1P SRAM and I/O GDS
==============================  ============  =====================  ======================================

The first two faults went away with fillers and with metal fill over the
I/O fillers and corners. The TV2 markers come from the grid script: on the
west side the VDD pad joint put a via array 0.58 um from the one where a
VDD strap already crosses the ring. The joint now leaves out its own array
where a ring via of a VDD strap lies under it, since that via joins the
joint to the ring already; at the grid stage ``check_supplies`` still finds
every VDD shape connected, with one joint via (east) left. Pad.fR and the
SRAM pin markers are in the kit's own cells.

Densities on the copy with fillers: Activ 39.0%, GatPoly 20.8%, Metal1
45.9%, Metal2 41.2%, Metal3 to Metal5 52 to 54%, TopMetal1 48.8%, TopMetal2
44.8%, with no local window failing.

The same trial showed that the detailed route stage extracted parasitics
before it saved its database, which drops the router's patches; it now
saves first.

Not run: the kit's extra rules on more than a 953 x 953 um clip of the
northeast corner, LVS, and the stream-out of detailed wires, since the
trial had none.
