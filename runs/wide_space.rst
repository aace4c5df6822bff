TopMetal2 space beside wide lines
=================================

The kit's recommended rule TM2.bR asks for 5.0 um of TopMetal2 space beside
a line wider than 5.0 um where the parallel run is more than 50.0 um (not
inside IND regions). A DRC report on release 1.5's GDS gave two markers of
it, by the name ``lodestar:drc:rule/TM2.bR``, at (1376.88, 363.78) and
(1376.88, 2391.84) um. Sign-off's drc passed on the same GDS. That GDS
was not kept, so the runs below are on the grid stage of its commit.

Cause
-----

The grid stage drew the core ring with 10 um lines 4.0 um apart
(``add_pdn_ring -widths 10.0 -spacings 4.0``). On the north and south sides
the ring is TopMetal2, so the VSS and VDD rings run 4.0 um apart over the
whole side, 2,051.52 um from x 351.12 to 2,402.64 um. Both markers lie in
the middle of those gaps (y 363.78 um is between the VDD ring at 351.78 to
361.78 um and the VSS ring at 365.78 to 375.78 um). On the east and west
sides the ring is TopMetal1, which has no such rule.

Commit eac6720 sets the spacing to 5.0 um. The VDD ring moves out by 1 um,
and the core straps that end on it grow by 1 um. The VDD pad joints' ends
are now computed from the ring's offset, width and spacing instead of
fixed figures, and a joint on TopMetal2 keeps 5.0 um, not 3.0 um, from a
shape of the other net that runs beside it for more than 50 um. The
north, south and west joints keep their place and lose 1 um at their ring
ends. The east joint, which is centred in the free span of its pad, moves
1 um north: the span now starts 5.0 um, not 3.0 um, above the 20 um VSS pad
strap below it (the joint was 14.89 um from that strap before).

Why no deck reported it
-----------------------

The kit's deck has the rule (rule_decks/beol/5_25_topmetal2.drc in its
KLayout DRC folder), but its check finds nothing. It takes the wide part of
TopMetal2 (shrunk by 2.5 um and grown back) and measures the separation
between TopMetal2 and that wide part. The wide part's edges lie on
TopMetal2's own, and a separation check is shielded by them, so no pair is
kept. Run with the recommended rules on (its log prints ``RECOMMENDED
enabled: true`` and ``Executing rule TM2.bR``):

=======================================================  =========================
Layout                                                   ``run_drc.py --table=topmetal2``
=======================================================  =========================
grid stage of commit eea4aeb (rings 4.0 um apart)        no violation, 19 s
case ``wide_pair``: two 10 um lines 4.0 um apart         no violation
over 200 um
=======================================================  =========================

The same separation in KLayout's Python API, on the ``wide_pair`` case,
gives 0 pairs shielded and 2 unshielded; a space check of the merged layer
gives 1.

The project's check
-------------------

``scripts/wide_space.py`` (``make wide-space`` on the final GDS, a step of
``make signoff``) measures the space of merged TopMetal2 outside IND,
shielded as a space check is, and keeps each pair under 5.0 um with a
projection of more than 50.0 um of which one edge runs for more than
50.0 um along the boundary of a wide part. It exits 1 on a marker and 2
when the GDS cannot be read or holds no TopMetal2.

The grid stage was streamed for these runs by ``flow/6_final.tcl`` with
``ROUTED`` set to ``2_2_grid.odb`` and ``flow/gds.py``, so the layouts hold
the pads, SRAMs, grid and fill but no cell, clock tree or signal wire. No
signal or clock wire is on TopMetal2 (``make signal-layers``).

=======================================================  ======  ==================================
Layout                                                   Exit    Report
=======================================================  ======  ==================================
grid stage of commit eea4aeb                             1       2 markers: space 4.000 um beside
                                                                 a wide line over 2,023.520 um at
                                                                 (1376.88, 363.78) and
                                                                 (1376.88, 2391.84)
grid stage of commit eac6720                             0       no marker; 33 pairs under 5.0 um
                                                                 with a projection over 50 um: the
                                                                 33 VDD and VSS pairs of 4 um
                                                                 straps, 4 um apart
=======================================================  ======  ==================================

The first row finds the report's two markers at the same places. On
release 1.6's final GDS (``release_1_6.rst``, commit eac6720) the check
finds no marker, with the same counts as the second row, and the kit's
``run_drc.py --table=topmetal2`` passes too (57 s).

``make check-cases`` writes seven layouts with
``tests/cases/wide_space/make_cases.py`` and runs the check on each:

============  ==========================================================  ====  ============================
Case          Layout                                                      Exit  Report line checked
============  ==========================================================  ====  ============================
wide_pair     two 10 um lines 4.0 um apart over 200 um                    1     TM2.bR space 4.000 um beside
                                                                                a wide line over 200.000 um
                                                                                at (100.00, 12.00)
one_wide      a 10 um and a 4 um line 4.5 um apart over 60 um             1     TM2.bR space 4.500 um beside
                                                                                a wide line over 60.000 um at
                                                                                (30.00, 12.25)
spaced        two 10 um lines 5.0 um apart over 200 um                    0     no marker
narrow        two 4 um lines 4.0 um apart over 200 um                     0     no marker
short_run     two 10 um lines 4.0 um apart over 50 um                     0     no marker
inductor      wide_pair inside an IND region, and a box outside it        0     no marker
no_metal      a Metal1 box only                                           2     no TopMetal2 shape outside IND
============  ==========================================================  ====  ============================

Limits of the check: it measures TopMetal2 only, the one layer with a wide
line rule in the kit's tables. It does not look at the other recommended
rules of the deck (Pad.aR to Pad.gR, MIM.gR and the npn13G2 rules), which
were not run on release 1.5 or the grid stage here.
