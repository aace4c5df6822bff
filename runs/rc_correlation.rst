Flow and sign-off RC correlation
================================

The flow read setup about 0.46 ns better than sign-off on the same routed
database. On the third ECO trial (``second_eco.rst``, database
``5_6_eco``), the flow's extraction gave core_clk setup +0.520 ns at slow,
and sign-off's slack check on the GDS of that database gave +0.062 ns.
Hold agreed better (+0.023 against +0.015 ns at fast) only because the
worst hold paths are short.

Cause
-----

Sign-off extracts the final layout once with the kit's rules
(``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules``) and cut resistances from the technology LEF, then
writes each corner's SPEF with its capacitance unit scaled: ``*C_UNIT 1.12
PF`` at slow, ``0.88 PF`` at fast, ``1 PF`` at typical, resistance
unscaled (the headers of its ``parasitics/*.spef``). The flow read its one
nominal SPEF into both corners, so every routed net at slow carried 12%
less capacitance than sign-off's. Before routing, the flow's estimates used
the platform's ``setRC.tcl`` values in both corners, with via resistances
of 2 ohm against the LEF's 20 ohm.

Fix
---

``flow/common.tcl`` now has one table of corner scales (slow 1.12, fast
0.88). ``set_layer_parasitics`` sets the platform's layer and wire values
once per corner with their capacitance scaled, and takes the via
resistances from the technology LEF, so placement, the clock tree and
global route estimate the same corners that sign-off times.
``flow/extract.tcl`` writes the nominal SPEF and a copy per corner with
the scaled unit, and the routed reports and the ECO read each corner's
own copy. The repair margins that covered the gap are gone: setup 0.1 ns
and hold 0.03 ns in every stage (``flow/lodestar/setup.tcl``).

Result
------

``scripts/correlation.tcl`` times the routed database as the flow does and
lists sign-off's 20 worst setup endpoints at slow and 20 worst hold
endpoints at fast in func mode beside the flow's slack at the same
endpoint. On ``5_6_eco`` with its per-corner SPEFs, against the
``--only slack,electrical,clocks`` run on its GDS, every one of the 40
agreed to the picosecond:

.. code-block:: text

   setup at slow, 20 worst endpoints of sign-off (ns)
   endpoint                                                                 signoff      flow difference
   core.justification.filter_fill[6]$_DFF_PN0_/D                              0.062     0.062     0.000
   core.config_port.staged_crc[5]$_DFFE_PN0P_/D                               0.063     0.063     0.000
   core.config_port.staged_crc[0]$_DFFE_PN0P_/D                               0.081     0.081     0.000
   core.justification.filter_fill[5]$_DFF_PN0_/D                              0.120     0.120     0.000
   core.config_port.staged_crc[3]$_DFFE_PN0P_/D                               0.125     0.125     0.000
   core.store_writer.look_fill[6]$_DFF_PN0_/D                                 0.141     0.141     0.000
   core.deframer.channel_rows[6].first_address[3]$_DFFE_PN0P_/D               0.341     0.341     0.000
   
   hold at fast, 20 worst endpoints of sign-off (ns)
   endpoint                                                                 signoff      flow difference
   core.egress_store_odd.memory/A_DIN[13]                                     0.015     0.015     0.000
   core.egress_store_odd.memory/A_DIN[21]                                     0.036     0.036     0.000
   core.egress_store_odd.memory/A_DIN[29]                                     0.039     0.039     0.000
   ...
   largest difference 0.000 ns

==========================  ===================  =======================  ==========
Figure (func)               flow before the fix  flow with corner SPEFs   sign-off
==========================  ===================  =======================  ==========
setup WNS at slow (ns)      +0.520               +0.062                   +0.062
hold WNS at fast (ns)       +0.023               +0.015                   +0.015
largest endpoint gap (ns)   about 0.46           0.000 (40 endpoints)     reference
==========================  ===================  =======================  ==========

The comparison covers the routed database only. The estimates before
routing (placement, tree, global route) are scaled the same way, but
their wire lengths are still estimates, so they are judged against the
routed figures of the next run and not against sign-off directly. The
other modes and the typical corner were not compared.
