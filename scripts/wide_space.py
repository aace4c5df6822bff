# TopMetal2 space beside wide lines (the kit's rule TM2.bR) on a GDS
#
# Run: klayout -b -r scripts/wide_space.py -rd gds=FILE -rd report=FILE
#
# TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a parallel run of
# more than 50.0 um, the space is at least 5.0 um; it is not checked inside
# IND regions. The kit's KLayout deck states the rule, but its check finds
# nothing: it measures the separation between TopMetal2 and the wide part of
# TopMetal2, and the wide part's own edges, which lie on TopMetal2's, shield
# every pair (two 10 um lines 4 um apart over 200 um pass it). Sign-off's
# drc does not report the rule either.
#
# This check measures the space of merged TopMetal2 outside IND, shielded
# as a space check is, and keeps each pair that is under 5.0 um with a
# projection of more than 50.0 um and of which one edge runs for more than
# 50.0 um along the boundary of a wide part. The wide part is TopMetal2
# shrunk by 2.5 um and grown back, as in the kit's deck.
#
# Exit 0: no marker. Exit 1: markers, each on a line of the report.
# Exit 2: the input could not be read or holds no TopMetal2.
import sys

import pya

TOPMETAL2 = (134, 0)
IND = (27, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(2)


def coincident_length(edge, edges):
    return sum(part.length() for part in (pya.Edges([edge]) & edges).each())


def check(gds_path, report_path):
    layout = pya.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells, not one")
    top = tops[0]

    def dbu(um):
        return int(round(um / layout.dbu))

    def shapes(spec):
        index = layout.find_layer(*spec)
        if index is None:
            return pya.Region()
        return pya.Region(top.begin_shapes_rec(index))

    metal = shapes(TOPMETAL2) - shapes(IND)
    metal.merge()
    if metal.is_empty():
        fail(f"{gds_path} has no TopMetal2 shape outside IND")
    half = dbu(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()

    pairs = metal.space_check(dbu(SPACE_UM), False, pya.Region.Projection, None,
                              dbu(RUN_UM) + 1, None)
    markers = []
    for pair in pairs.each():
        run = max(coincident_length(pair.first, wide_edges),
                  coincident_length(pair.second, wide_edges))
        if run <= dbu(RUN_UM):
            continue
        centre = pair.bbox().center()
        markers.append((pair.distance() * layout.dbu, run * layout.dbu,
                        centre.x * layout.dbu, centre.y * layout.dbu))
    markers.sort(key=lambda marker: (marker[2], marker[3]))

    lines = [
        f"TopMetal2 space beside wide lines (TM2.bR) in {gds_path}, top cell {top.name}",
        f"{metal.count()} merged TopMetal2 polygons, {wide.count()} wide parts (over {WIDE_UM:.1f} um), "
        f"{pairs.count()} pairs under {SPACE_UM:.1f} um with a projection over {RUN_UM:.1f} um",
    ]
    for space, run, x, y in markers:
        lines.append(f"  TM2.bR space {space:.3f} um beside a wide line over {run:.3f} um at ({x:.2f}, {y:.2f})")
    lines.append(f"{len(markers)} markers" if markers else "no marker")
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if markers else 0


try:
    gds, report  # noqa: F821, from -rd
except NameError:
    fail("give -rd gds=FILE -rd report=FILE")
try:
    status = check(gds, report)  # noqa: F821
except SystemExit:
    raise
except Exception as error:  # a crash is not a pass
    fail(f"{type(error).__name__}: {error}")
sys.exit(status)
