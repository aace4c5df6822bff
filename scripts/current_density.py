#!/usr/bin/env python3
# Supply current density against the technology LEF's DC limits

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

import odb

POWER_FACTOR = 1.25
LIMIT_FRACTION = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
VIA_REACH_UM = 5.0
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


class InputError(Exception):
    pass


# Technology LEF

def lef_tokens(path):
    tokens = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            quoted = line.split('"')
            for index, part in enumerate(quoted):
                if index % 2:
                    tokens.append('"' + part + '"')
                else:
                    tokens.extend(part.split())
    return tokens


def read_numbers(tokens, position, where):
    values = []
    while tokens[position] != ";":
        try:
            values.append(float(tokens[position]))
        except ValueError:
            raise InputError(f"{where}: '{tokens[position]}' is not a number")
        position += 1
    return values, position + 1


def read_dc_limit(tokens, position, where):
    """Returns (widths, values) and the position after the statement."""
    if tokens[position] != "AVERAGE":
        raise InputError(f"{where}: DCCURRENTDENSITY {tokens[position]} is not understood")
    position += 1
    keyword = tokens[position]
    if keyword in ("WIDTH", "CUTAREA"):
        keys, position = read_numbers(tokens, position + 1, where)
        if tokens[position] != "TABLEENTRIES":
            raise InputError(f"{where}: {keyword} table without TABLEENTRIES")
        values, position = read_numbers(tokens, position + 1, where)
        if tokens[position] != ";":
            raise InputError(f"{where}: DCCURRENTDENSITY table is not closed")
        if len(keys) != len(values) or not keys or keys != sorted(keys):
            raise InputError(f"{where}: {keyword} and TABLEENTRIES do not pair up")
        if keyword == "CUTAREA":
            raise InputError(f"{where}: a CUTAREA table is not supported by this script")
        return (keys, values), position + 1
    values, position = read_numbers(tokens, position, where)
    if len(values) != 1:
        raise InputError(f"{where}: DCCURRENTDENSITY AVERAGE needs one value")
    return ([0.0], values), position


# LEF 5.8 defines a cut layer's DC limit per um2 of cut area. We read it as
# mA per cut, as the sign-off tool's notes on this kit do. Read per um2, a
# Via1 cut would be allowed only 0.014 mA.
def read_lef_limits(path):
    """Layer order and DC limits (mA per um of width, or mA per cut)."""
    tokens = lef_tokens(path)
    upper = [token.upper() for token in tokens]
    layers = []
    limits = {}
    position = 0
    try:
        while position < len(tokens):
            word = upper[position]
            if word == "LAYER":
                name = tokens[position + 1]
                kind = None
                position += 2
                while not (upper[position] == "END" and tokens[position + 1] == name):
                    if upper[position] == "TYPE":
                        kind = upper[position + 1]
                    if upper[position] == "DCCURRENTDENSITY":
                        limits[name], position = read_dc_limit(upper, position + 1, f"{path}: {name}")
                        continue
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                layers.append((name, kind))
                position += 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                while not (upper[position] == "END" and upper[position + 1] == word):
                    position += 1
                position += 2
            elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO", "BEGINEXT"):
                name = tokens[position + 1]
                while not (upper[position] == "END" and tokens[position + 1] == name):
                    position += 1
                position += 2
            elif word == "END":
                position += 2
            else:
                while tokens[position] != ";":
                    position += 1
                position += 1
    except IndexError:
        raise InputError(f"{path} ends inside a statement")
    return layers, limits


def limit_at(table, key):
    """The table's entry at a width; between two widths the lower entry holds."""
    keys, values = table
    if key <= keys[0]:
        return values[0]
    for index in range(1, len(keys)):
        if key < keys[index]:
            return min(values[index - 1], values[index])
        if key == keys[index]:
            return values[index]
    return values[-1]


# Supply geometry

class Geometry:
    def __init__(self):
        self.buckets = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_buckets = defaultdict(list)

    def add_rect(self, layer, x0, y0, x1, y1):
        rect = (x0, y0, x1, y1)
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[layer, column, row].append(rect)

    def add_via(self, cut_layer, cuts):
        x0 = min(cut[0] for cut in cuts)
        y0 = min(cut[1] for cut in cuts)
        x1 = max(cut[2] for cut in cuts)
        y1 = max(cut[3] for cut in cuts)
        via = {"box": (x0, y0, x1, y1), "cuts": len(cuts), "current": 0.0, "segments": 0}
        self.vias[cut_layer].append(via)
        for column in range(int(x0 // BUCKET_UM) - 1, int(x1 // BUCKET_UM) + 2):
            for row in range(int(y0 // BUCKET_UM) - 1, int(y1 // BUCKET_UM) + 2):
                self.via_buckets[cut_layer, column, row].append(via)

    def section(self, layer, x, y, vertical):
        """Length of the metal through (x, y) along a vertical or horizontal line."""
        along = y if vertical else x
        across = int((x if vertical else y) // BUCKET_UM)
        low = high = along
        searched = set()
        intervals = []
        while True:
            first = int(low // BUCKET_UM) - 1
            last = int(high // BUCKET_UM) + 1
            for step in range(first, last + 1):
                key = (layer, across, step) if vertical else (layer, step, across)
                if key in searched:
                    continue
                searched.add(key)
                for x0, y0, x1, y1 in self.buckets.get(key, ()):
                    if vertical and x0 <= x <= x1:
                        intervals.append((y0, y1))
                    elif not vertical and y0 <= y <= y1:
                        intervals.append((x0, x1))
            if not any(start <= along <= end for start, end in intervals):
                return None
            grown = True
            while grown:
                grown = False
                for start, end in intervals:
                    if start <= high and end >= low and (start < low or end > high):
                        low, high = min(low, start), max(high, end)
                        grown = True
            if int(low // BUCKET_UM) - 1 >= first and int(high // BUCKET_UM) + 1 <= last:
                return high - low

    def nearest_via(self, cut_layer, x, y, reach):
        best = None
        key = (cut_layer, int(x // BUCKET_UM), int(y // BUCKET_UM))
        for via in self.via_buckets.get(key, ()):
            x0, y0, x1, y1 = via["box"]
            distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, via)
        return best[1] if best else None


def load_geometry(block, net_name):
    net = block.findNet(net_name)
    if net is None:
        raise InputError(f"the database has no net {net_name}")
    units = block.getDefUnits()
    geometry = Geometry()

    def add_box(layer, box, dx=0, dy=0):
        geometry.add_rect(layer, (box.xMin() + dx) / units, (box.yMin() + dy) / units,
                          (box.xMax() + dx) / units, (box.yMax() + dy) / units)

    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                add_box(box.getTechLayer().getName(), box)
                continue
            via = box.getTechVia() or box.getBlockVia()
            dx, dy = box.getViaXY()
            cuts = defaultdict(list)
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    cuts[layer.getName()].append(((shape.xMin() + dx) / units, (shape.yMin() + dy) / units,
                                                  (shape.xMax() + dx) / units, (shape.yMax() + dy) / units))
                else:
                    add_box(layer.getName(), shape, dx, dy)
            for cut_layer, cut_boxes in cuts.items():
                geometry.add_via(cut_layer, cut_boxes)

    # Cell, macro and pad supply pins carry current too, as in the solver's network
    pin_vias = 0
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for pin in iterm.getMTerm().getMPins():
            for shape in pin.getGeometry():
                if shape.isVia():
                    pin_vias += 1
                    continue
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                # Rectangles do not pass through the Python binding of apply
                corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / units for corner in corners)
                ys = sorted(corner.y() / units for corner in corners)
                geometry.add_rect(layer.getName(), xs[0], ys[0], xs[1], ys[1])
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                    add_box(box.getTechLayer().getName(), box)
    return geometry, pin_vias


# Segment currents

def read_segments(path, layer_names):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    segments = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            raise InputError(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise InputError(f"{path}:1: unexpected header {','.join(header)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7 or row[0] not in layer_names or row[3] not in layer_names:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'")
            x0, y0, x1, y1, current = values
            segments.append((row[0], x0, y0, row[3], x1, y1, abs(current)))
    if not segments:
        raise InputError(f"{path} holds no segments")
    return segments


def check_net(segments, geometry, layers, limits, via_reach):
    routing = [name for name, kind in layers if kind == "ROUTING"]
    order = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    straps = []
    unplaced = []
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if layer0 == layer1:
            if layer0 not in limits:
                raise InputError(f"{layer0} has no DCCURRENTDENSITY in the technology LEF")
            xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
            horizontal = abs(y1 - y0) < 1e-6
            vertical = abs(x1 - x0) < 1e-6
            # A horizontal wire is measured along a vertical line, and the reverse
            lines = [horizontal] if horizontal != vertical else [True, False]
            for x, y in ((xm, ym), (x0, y0), (x1, y1)):
                sections = [geometry.section(layer0, x, y, line) for line in lines]
                if None not in sections:
                    break
            else:
                unplaced.append((layer0, x0, y0, layer1, x1, y1, current))
                continue
            width = min(sections)
            limit = limit_at(limits[layer0], width) * width * 1e-3
            straps.append({"layer": layer0, "from": (x0, y0), "to": (x1, y1), "width": width,
                           "current": current, "limit": limit,
                           "use": POWER_FACTOR * current / limit})
            continue
        # The solver splits a via array into several segments and merges
        # nodes nearby, so each via segment is credited to the nearest array
        # and the array's total is divided evenly among its cuts.
        lower, upper = sorted((layer0, layer1), key=order.index)
        if lower not in routing or routing.index(upper) != routing.index(lower) + 1:
            raise InputError(f"segment from {layer0} to {layer1} joins no adjacent layers")
        cut_layer = order[order.index(lower) + 1]
        via = geometry.nearest_via(cut_layer, (x0 + x1) / 2, (y0 + y1) / 2, via_reach)
        if via is None:
            unplaced.append((layer0, x0, y0, layer1, x1, y1, current))
            continue
        via["current"] += current
        via["segments"] += 1

    vias = []
    for cut_layer, arrays in geometry.vias.items():
        if cut_layer not in limits:
            raise InputError(f"{cut_layer} has no DCCURRENTDENSITY in the technology LEF")
        limit = limit_at(limits[cut_layer], 0.0) * 1e-3
        for via in arrays:
            if not via["segments"]:
                continue
            per_cut = via["current"] / via["cuts"]
            x0, y0, x1, y1 = via["box"]
            vias.append({"layer": cut_layer, "at": ((x0 + x1) / 2, (y0 + y1) / 2), "cuts": via["cuts"],
                         "current": per_cut, "limit": limit, "use": POWER_FACTOR * per_cut / limit})
    return straps, vias, unplaced


# Report

def report(net_name, straps, vias, unplaced, order):
    lines = [f"Net {net_name}: current x {POWER_FACTOR} against {LIMIT_FRACTION:.0%} of the DC limit",
             f"  {'layer':<10} {'kind':<8} {'items':>8} {'max mA':>9} {'worst use':>10} {'over':>6}"]
    rows = defaultdict(list)
    for item in straps:
        rows["strap", item["layer"]].append(item)
    for item in vias:
        rows["per cut", item["layer"]].append(item)
    for (kind, layer), items in sorted(rows.items(), key=lambda entry: order.index(entry[0][1])):
        worst = max(item["use"] for item in items)
        peak = max(item["current"] for item in items) * 1e3
        over = sum(item["use"] > LIMIT_FRACTION for item in items)
        lines.append(f"  {layer:<10} {kind:<8} {len(items):>8} {peak:>9.3f} {worst:>9.1%} {over:>6}")
    if straps:
        worst = max(straps, key=lambda item: item["use"])
        lines.append("  worst strap: {} ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, width {:.3f} um, "
                     "{:.3f} mA, limit {:.3f} mA, use {:.1%}".format(
                         worst["layer"], *worst["from"], *worst["to"], worst["width"],
                         worst["current"] * 1e3, worst["limit"] * 1e3, worst["use"]))
    if vias:
        worst = max(vias, key=lambda item: item["use"])
        lines.append("  worst via: {} at ({:.3f}, {:.3f}) um, {} cuts, {:.4f} mA a cut, "
                     "limit {:.3f} mA, use {:.1%}".format(
                         worst["layer"], *worst["at"], worst["cuts"],
                         worst["current"] * 1e3, worst["limit"] * 1e3, worst["use"]))
    for layer0, x0, y0, layer1, x1, y1, current in unplaced[:10]:
        lines.append(f"  not on the net's metal: {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}), "
                     f"{current:.3e} A")
    over = sum(item["use"] > LIMIT_FRACTION for item in straps + vias)
    lines.append(f"  judged {len(straps)} metal segments and {len(vias)} via arrays: "
                 f"{over} over the limit, {len(unplaced)} segments off the net's metal")
    return lines, over + len(unplaced)


def read_tech(lef):
    """Layer order and DC limits of the technology LEF."""
    if not os.path.isfile(lef):
        raise InputError(f"technology LEF {lef} is missing")
    layers, limits = read_lef_limits(lef)
    if not limits:
        raise InputError(f"{lef} gives no DCCURRENTDENSITY")
    return layers, limits


def read_design(db_file, def_file, lef, cell_lefs=()):
    database = odb.dbDatabase.create()
    if db_file:
        if not os.path.isfile(db_file):
            raise InputError(f"database {db_file} is missing")
        odb.read_db(database, db_file)
    elif def_file:
        if not os.path.isfile(def_file):
            raise InputError(f"DEF {def_file} is missing")
        odb.read_lef(database, lef)
        for cell_lef in cell_lefs:
            if not os.path.isfile(cell_lef):
                raise InputError(f"cell LEF {cell_lef} is missing")
            odb.read_lef(database, cell_lef)
        odb.read_def(database.getTech(), def_file)
    else:
        raise InputError("give --db or --def")
    if database.getChip() is None:
        raise InputError("no design was read")
    return database.getChip().getBlock()


def judge_net(block, ir_folder, net_name, layers, limits, via_reach=VIA_REACH_UM):
    segments = read_segments(os.path.join(ir_folder, f"{net_name}.current.csv"),
                             {name for name, kind in layers})
    geometry, pin_vias = load_geometry(block, net_name)
    straps, vias, unplaced = check_net(segments, geometry, layers, limits, via_reach)
    return segments, straps, vias, unplaced, pin_vias


def main():
    parser = argparse.ArgumentParser(description="Supply current density check")
    parser.add_argument("--ir", required=True, help="folder holding NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--db", help="database that the currents were computed on")
    parser.add_argument("--def", dest="def_file", help="DEF instead of a database")
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--via-reach", type=float, default=VIA_REACH_UM,
                        help="largest distance in um from a via segment to its via array")
    parser.add_argument("--report", help="copy of the report")
    args = parser.parse_args()

    try:
        if not 0 < args.via_reach <= BUCKET_UM:
            raise InputError(f"--via-reach must lie between 0 and {BUCKET_UM} um")
        layers, limits = read_tech(args.lef)
        block = read_design(args.db, args.def_file, args.lef)

        lines = []
        faults = 0
        for net_name in args.nets:
            segments, straps, vias, unplaced, pin_vias = judge_net(
                block, args.ir, net_name, layers, limits, args.via_reach)
            net_lines, net_faults = report(net_name, straps, vias, unplaced,
                                           [name for name, kind in layers])
            lines += net_lines
            if pin_vias:
                lines.append(f"  {pin_vias} vias inside cell pins are not judged")
            faults += net_faults
    except (InputError, OSError) as error:
        print(f"current_density: error: {error}", file=sys.stderr)
        sys.exit(2)

    lines.append("current density: " + ("FAIL" if faults else "PASS"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
