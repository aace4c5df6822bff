#!/usr/bin/env python3
# Power grid report of a sign-off run

import argparse
import csv
import datetime
import hashlib
import json
import math
import os
import re
import struct
import sys
import zlib
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density as density  # noqa: E402
from current_density import InputError  # noqa: E402

DROP_LIMIT_PCT = 2.0
KEEPOUT_MARGIN_UM = 100.0
BIN_UM = 10.0
BIN_PIXELS = 2
STRAP_LAYERS = ("TopMetal1", "TopVia2", "TopMetal2")
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SCRIPT = "scripts/grid_report.py"
SIDES = ["north", "east", "south", "west"]


# Sign-off run

def read_run(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    try:
        power = report["checks"]["power"]
        ir = report["checks"]["ir"]
        figures = power["figures"]
        run = {
            "verdict": report["verdict"],
            "inputs": report["inputs"],
            "power_mw": float(figures["power_mw"]["value"]),
            "pad_mw": float(figures["pad_power_mw"]["value"]),
            "power_status": power["status"],
            "power_notes": list(power.get("notes", [])),
            "ir_status": ir["status"],
            "ir_notes": list(ir.get("notes", [])),
            "ir_items": {item["name"]: item["text"] for item in ir["items"]},
        }
        total = [item["text"] for item in power["items"] if item["name"] == "total"]
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path} lacks the power or ir check's items and figures")
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)",
                         total[0] if total else "")
    if not match:
        raise InputError(f"{path}: the power check's total item is not understood")
    run.update(workload=match[2], mode=match[3], corner=match[4])
    if abs(float(match[1]) - run["power_mw"]) > 0.01:
        raise InputError(f"{path}: the power total {match[1]} mW disagrees with power_mw")
    return run


def signoff_drop(run, net_name):
    text = run["ir_items"].get(f"drop/{net_name}")
    if text is None:
        raise InputError(f"the ir check has no drop/{net_name} item")
    match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) "
                         r"\(([-\d.]+), ([-\d.]+)\)", text)
    if not match:
        raise InputError(f"the ir check's drop/{net_name} item is not understood: {text}")
    return {"pct": float(match[1]), "limit_pct": float(match[2]), "mv": float(match[3]),
            "instance": match[4]}


def quoted_words(text):
    return [word.replace("\\", "") for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_ir_script(path, net_name):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set ::so::(\w+) (.*)$", line.rstrip("\n"))
            if match:
                settings[match[1]] = match[2]
    for key in ("net", "volts", "watts", "ohms", "sources", "odb"):
        if key not in settings:
            raise InputError(f"{path} does not set ::so::{key}")
    if quoted_words(settings["net"]) != [net_name]:
        raise InputError(f"{path} analyses {settings['net']}, not {net_name}")
    try:
        volts = float(quoted_words(settings["volts"])[0])
        words = quoted_words(settings["watts"])
        if not words or len(words) % 2:
            raise ValueError
        watts = [float(value) for value in words[1::2]]
        powered = {name for name, value in zip(words[0::2], watts) if value > 0}
        words = quoted_words(settings["ohms"])
        ohms = dict(zip(words[0::2], [float(value) for value in words[1::2]]))
    except (IndexError, ValueError):
        raise InputError(f"{path}: the supply, power or resistance list is not understood")
    if volts <= 0 or not all(math.isfinite(value) and value >= 0 for value in watts):
        raise InputError(f"{path}: the supply or an instance power is out of range")
    sources = []
    for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                      settings["sources"]):
        sources.append((layer, [int(value) for value in corners]))
    if not sources:
        raise InputError(f"{path}: no source is understood")
    return {"volts": volts, "watts": sum(watts), "instances": len(watts), "powered": powered, "ohms": ohms,
            "sources": sources, "odb": quoted_words(settings["odb"])[0]}


def read_ir_log(path, net_name):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    if re.search(r"^(Error|\[ERROR)", text, re.MULTILINE) or "SCRIPT FINISHED" not in text:
        raise InputError(f"{path}: the analysis did not finish cleanly")
    log = {}
    for key, pattern in (("net", r"^Net\s*:\s*(\S+)"), ("watts", r"^Total power\s*:\s*(\S+) W"),
                         ("volts", r"^Supply voltage\s*:\s*(\S+) V"),
                         ("drop", r"^Worstcase IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise InputError(f"{path} has no '{pattern}' line")
        log[key] = match[1]
    if log["net"] != net_name:
        raise InputError(f"{path} reports net {log['net']}, not {net_name}")
    try:
        for key in ("watts", "volts", "drop"):
            log[key] = float(log[key])
    except ValueError:
        raise InputError(f"{path}: a figure of the IR report is not a number")
    return log


def read_voltages(path, ground, volts):
    """Drop in volts at every cell, macro and pad supply pin."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{','.join(row)}'")
            points.append((row[0], x, y, voltage if ground else volts - voltage))
    if not points:
        raise InputError(f"{path} holds no pins")
    return points


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Floorplan

def box_um(box, units):
    return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


def keepout_of(block):
    values = []
    for key in ("keepout_x0", "keepout_y0", "keepout_x1", "keepout_y1"):
        prop = odb.dbIntProperty.find(block, key)
        if prop is None:
            raise InputError(f"the database has no {key} property (or give --keepout)")
        values.append(prop.getValue() / block.getDefUnits())
    return tuple(values)


def ring_of(block, net_name):
    units = block.getDefUnits()
    boxes = [box_um(box, units) for wire in block.findNet(net_name).getSWires()
             for box in wire.getWires() if not box.isVia() and str(box.getWireShapeType()) == "RING"]
    if not boxes:
        raise InputError(f"{net_name} has no ring")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def supply_pads(block, net_name):
    units = block.getDefUnits()
    die = box_um(block.getDieArea(), units)
    pads = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != SUPPLY_PADS[net_name] or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        pads.append({"name": inst.getName(), "box": box, "side": min(gaps, key=gaps.get)})
    if not pads:
        raise InputError(f"no {SUPPLY_PADS[net_name]} instance is placed")
    return pads


def inside(box, x, y, slack=0.0):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def place_of(x, y, core, keepout):
    width, height = core[2] - core[0], core[3] - core[1]
    if inside((core[0] + width / 4, core[1] + height / 4, core[2] - width / 4, core[3] - height / 4), x, y):
        return "core centre"
    distance = math.hypot(max(keepout[0] - x, 0, x - keepout[2]), max(keepout[1] - y, 0, y - keepout[3]))
    if distance == 0:
        return "inside the keep-out"
    if distance <= KEEPOUT_MARGIN_UM:
        return "beside the keep-out"
    gaps = {"west": x - core[0], "east": core[2] - x, "south": y - core[1], "north": core[3] - y}
    return f"near the {min(gaps, key=gaps.get)} edge"


def middle(item):
    if "at" in item:
        return item["at"]
    return (item["from"][0] + item["to"][0]) / 2, (item["from"][1] + item["to"][1]) / 2


def corridor(pad, core):
    """The pad with its strap to the core edge."""
    x0, y0, x1, y1 = pad["box"]
    return {"east": (core[2], y0, x1, y1), "west": (x0, y0, core[0], y1),
            "north": (x0, core[3], x1, y1), "south": (x0, y0, x1, core[1])}[pad["side"]]


# Pad currents

def source_currents(segments, sources, units):
    """Current leaving each source box, summed over the segments that cross its edge."""
    # The segment currents carry no sign. At an ideal source every crossing segment flows the
    # same way, so the magnitudes add, and the caller checks the total against the load.
    boxes = [(layer, [value / units for value in corners]) for layer, corners in sources]
    currents = [0.0] * len(boxes)
    crossings = [0] * len(boxes)
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        for index, (layer, box) in enumerate(boxes):
            if (layer0 == layer and inside(box, x0, y0, 1e-3)) != (layer1 == layer and inside(box, x1, y1, 1e-3)):
                currents[index] += current
                crossings[index] += 1
    for (layer, box), count in zip(boxes, crossings):
        if not count:
            raise InputError("no segment leaves the source on {} at ({:.2f}, {:.2f})".format(
                layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, current)
            for (layer, box), current in zip(boxes, currents)]


# Voltage map

RAMP = [(0.0, (44, 123, 182)), (0.25, (171, 217, 233)), (0.5, (255, 255, 191)),
        (0.75, (253, 174, 97)), (1.0, (215, 25, 28))]


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def bin_drops(points, die):
    columns = math.ceil((die[2] - die[0]) / BIN_UM)
    rows = math.ceil((die[3] - die[1]) / BIN_UM)
    bins = {}
    for name, x, y, drop in points:
        key = (min(int((x - die[0]) / BIN_UM), columns - 1), min(int((y - die[1]) / BIN_UM), rows - 1))
        bins[key] = max(bins.get(key, drop), drop)
    return bins


def draw_map(path, points, worst, die, core, keepout, pads, sources):
    """Drop map with the worst pin marked; returns the drop that is drawn blue."""
    bins = bin_drops(points, die)
    floor = min((point[3] for point in points if inside(core, point[1], point[2])), default=0.0)
    step = BIN_UM / BIN_PIXELS
    columns = math.ceil((die[2] - die[0]) / step)
    rows = math.ceil((die[3] - die[1]) / step)
    bar = 16
    pixels = [[(255, 255, 255)] * (columns + 2 * bar) for _ in range(rows)]

    def to_pixel(x, y):
        return (min(max(int((x - die[0]) / step), 0), columns - 1),
                min(max(rows - 1 - int((y - die[1]) / step), 0), rows - 1))

    def outline(box, shade):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        for column in range(left, right + 1):
            pixels[top][column] = pixels[bottom][column] = shade
        for row in range(top, bottom + 1):
            pixels[row][left] = pixels[row][right] = shade

    for row in range(rows):
        for column in range(columns):
            pixels[row][column] = (232, 232, 232)
    span = worst[3] - floor if worst[3] > floor else 1.0
    for (column, row), drop in bins.items():
        for dy in range(BIN_PIXELS):
            for dx in range(BIN_PIXELS):
                y = rows - 1 - (row * BIN_PIXELS + dy)
                if y >= 0 and column * BIN_PIXELS + dx < columns:
                    pixels[y][column * BIN_PIXELS + dx] = colour((drop - floor) / span)
    outline(die, (0, 0, 0))
    outline(core, (96, 96, 96))
    outline(keepout, (160, 0, 0))
    for pad in pads:
        outline(pad["box"], (0, 0, 0))
    for x, y, current in sources:
        column, row = to_pixel(x, y)
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < rows and 0 <= column + dx < columns:
                    pixels[row + dy][column + dx] = (0, 0, 0)
    column, row = to_pixel(*worst[1:3])
    for step in range(-7, 8):
        for shade, width in (((255, 255, 255), 1), ((0, 0, 0), 0)):
            for offset in range(-width, width + 1):
                for r, c in ((row + step, column + offset), (row + offset, column + step)):
                    if 0 <= r < rows and 0 <= c < columns:
                        pixels[r][c] = shade
    for row in range(rows):
        shade = colour(1.0 - row / max(rows - 1, 1))
        for column in range(columns + bar // 2, columns + bar + bar // 2):
            pixels[row][column] = shade
    write_png(path, pixels)
    return floor


# Tables

def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def at(x, y):
    return f"({x:.2f}, {y:.2f})"


# One rail

def analyse_net(args, run, block, layers, limits, net_name, keepout):
    units = block.getDefUnits()
    net = block.findNet(net_name)
    if net is None:
        raise InputError(f"the database has no net {net_name}")
    ground = net.getSigType() == "GROUND"
    script = read_ir_script(os.path.join(args.ir, f"{net_name}.tcl"), net_name)
    log = read_ir_log(os.path.join(args.ir, f"{net_name}.log"), net_name)
    points = read_voltages(os.path.join(args.ir, f"{net_name}.voltage.csv"), ground, script["volts"])
    drop_item = signoff_drop(run, net_name)

    # Load
    if abs(log["volts"] - (0.0 if ground else script["volts"])) > 1e-6:
        raise InputError(f"{net_name}: the log's supply {log['volts']} V is not the script's")
    if abs(log["watts"] - script["watts"]) > 0.006 * script["watts"]:
        raise InputError(f"{net_name}: the log's {log['watts']} W is not the sum of the script's powers")
    load_mw = script["watts"] * 1e3
    if abs(load_mw - (run["power_mw"] - run["pad_mw"])) > 0.005 * run["power_mw"]:
        raise InputError(f"{net_name}: the analysed {load_mw:.2f} mW is not the workload's power "
                         f"less the pads' ({run['power_mw']:.2f} - {run['pad_mw']:.2f} mW)")
    current = script["watts"] / script["volts"]

    # Static drop
    # Every pin on one rail reads the same voltage, so a tie goes to an instance that draws current
    def rank(point):
        return round(point[3], 7), point[0].replace("\\", "") in script["powered"]

    instance, x, y, drop = max(points, key=rank)
    if abs(drop - log["drop"]) > max(0.006e-3, 0.005 * log["drop"]):
        raise InputError(f"{net_name}: worst pin drop {drop * 1e3:.3f} mV is not the log's "
                         f"{log['drop'] * 1e3:.3f} mV")
    if abs(drop * 1e3 - drop_item["mv"]) > 0.006:
        raise InputError(f"{net_name}: worst pin drop {drop * 1e3:.3f} mV is not the ir check's "
                         f"{drop_item['mv']} mV")
    core = box_um(block.getCoreArea(), units)
    die = box_um(block.getDieArea(), units)
    regions = {}
    for point in points:
        region = place_of(point[1], point[2], core, keepout)
        if region not in regions or rank(point) > rank(regions[region]):
            regions[region] = point

    # Pads and their sources
    pads = supply_pads(block, net_name)
    segments, straps, vias, unplaced, pin_vias = density.judge_net(
        block, args.ir, net_name, layers, limits)
    sources = source_currents(segments, script["sources"], units)
    for pad in pads:
        found = [source for source in sources if inside(pad["box"], source[0], source[1])]
        if len(found) != 1:
            raise InputError(f"{pad['name']} holds {len(found)} of the {net_name} sources, not one")
        pad["source"] = found[0]
    if len(sources) != len(pads):
        raise InputError(f"{net_name} has {len(sources)} sources and {len(pads)} supply pads")
    fed = sum(source[2] for source in sources)
    if abs(fed - current) > 0.01 * current:
        raise InputError(f"{net_name}: the sources give {fed * 1e3:.2f} mA, the load draws "
                         f"{current * 1e3:.2f} mA")

    # Current density by region
    ring = ring_of(block, net_name)

    def region_of(x, y):
        if inside(core, x, y):
            return "core"
        return "ring" if inside(ring, x, y) else "pad"

    for item in straps + vias:
        item["region"] = region_of(*middle(item))
    # The pad straps and their joints to the ring use only the top two metals
    for pad in pads:
        reach = corridor(pad, core)
        pad["items"] = [item for item in straps + vias
                        if inside(pad["box"], *middle(item))
                        or item["layer"] in STRAP_LAYERS and inside(reach, *middle(item))]

    return {"net": net_name, "ground": ground, "script": script, "log": log, "load_mw": load_mw,
            "current": current, "worst": (instance, x, y, drop), "regions": regions,
            "place": place_of(x, y, core, keepout), "drop_item": drop_item, "points": points,
            "pads": pads, "sources": sources, "fed": fed, "straps": straps, "vias": vias,
            "unplaced": unplaced, "pin_vias": pin_vias, "core": core, "die": die, "ring": ring}


# Report text

def join_words(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def pct(value):
    return f"{value:.1%}"


def describe(item):
    share = item["use"]
    flowing = item["current"] * density.POWER_FACTOR * 1e3
    if "at" in item:
        return [item["layer"], at(*item["at"]), f"{item['cuts']} cuts", f"{flowing:.4f} a cut",
                f"{item['limit'] * 1e3:.3f}", pct(share)]
    return [item["layer"], f"{at(*item['from'])} to {at(*item['to'])}", f"{item['width']:.3f} um",
            f"{flowing:.4f}", f"{item['limit'] * 1e3:.3f}", pct(share)]


def write_outputs(args, run, results, layer_order, keepout, origin):
    os.makedirs(args.out, exist_ok=True)
    over = density.LIMIT_FRACTION
    factor = density.POWER_FACTOR
    figures = []

    def figure(rail, item, value, unit, limit="", status="", where=""):
        figures.append([rail, item, value, unit, limit, status, where])

    lines = [f".. Generated by {SCRIPT} {origin}. Do not edit.", "",
             "Power grid report", "=================", ""]
    first = results[0]
    feeds = []
    for result in results:
        sides = [side for side in SIDES if any(pad["side"] == side for pad in result["pads"])]
        feeds.append("{} from {} pads on the {} side{}".format(
            result["net"], len(result["pads"]), join_words(sides), "s" if len(sides) > 1 else ""))
    lines += [
        "The core grid is fed through a ring: {}. The sign-off run's static IR analysis puts an "
        "ideal source on each pad, where the pad's strap lands on its supply pin, and loads the grid "
        "with every instance's power in the workload at {} and {:g} V. This report reads that "
        "analysis. A rail passes if its static drop stays within {:g}% of the supply and every strap "
        "and via within {:.0%} of the technology LEF's DC current limit, both at {:g} times the "
        "workload's power.".format("; ".join(feeds), run["corner"], first["script"]["volts"],
                                   DROP_LIMIT_PCT, over, factor), ""]

    # Summary
    rows = []
    faults = 0
    for result in results:
        drop = result["worst"][3]
        drop_pct = 100 * drop * factor / result["script"]["volts"]
        strap = max(result["straps"], key=lambda item: item["use"], default=None)
        via = max(result["vias"], key=lambda item: item["use"], default=None)
        over_items = sum(item["use"] > over for item in result["straps"] + result["vias"])
        failed = drop_pct > DROP_LIMIT_PCT or over_items or result["unplaced"]
        faults += bool(failed)
        rows.append([result["net"], f"{result['load_mw']:.2f}", f"{result['current'] * 1e3:.2f}",
                     f"{drop * 1e3:.3f}", f"{drop * factor * 1e3:.3f}", f"{drop_pct:.3f}%",
                     pct(strap["use"]) if strap else "-", pct(via["use"]) if via else "-",
                     "FAIL" if failed else "pass"])
    lines += table(["Rail", "Load (mW)", "Load (mA)", "Drop (mV)", f"Drop x{factor:g} (mV)",
                    f"Drop x{factor:g}", "Worst strap share", "Worst via share", "Verdict"], rows)

    # Load
    lines += ["Load", "----", "",
              "The workload's power is {:.2f} mW on the run {}, mode {}, corner {}, from the sign-off "
              "power check (status {}). The pads' own {:.2f} mW is left out of the core grid, as the "
              "ir check notes, so the grid carries {:.2f} mW of {:,} instances at {:g} V. At {:g} times "
              "that is {:.2f} mW and {:.2f} mA on each rail.".format(
                  run["power_mw"], run["workload"], run["mode"], run["corner"], run["power_status"],
                  run["pad_mw"], first["load_mw"], first["script"]["instances"], first["script"]["volts"],
                  factor, first["load_mw"] * factor, first["current"] * factor * 1e3), ""]
    for note in run["power_notes"] + run["ir_notes"]:
        lines.append(f"* Sign-off note: {note}.")
    lines += ["", "Layer resistances of the analysis (ohm per square, or per cut): " + ", ".join(
        f"{layer} {value:g}" for layer, value in first["script"]["ohms"].items()) + ".", ""]
    for result in results:
        figure(result["net"], "load_power", f"{result['load_mw']:.3f}", "mW",
               where=f"{run['workload']} {run['mode']} {run['corner']}")
        figure(result["net"], "load_current", f"{result['current'] * 1e3:.3f}", "mA")

    # Drop
    lines += ["Static IR drop", "--------------", "",
              "The solver turns each instance's power into a fixed current at the nominal supply, "
              "and the sources are fixed, so the grid is a linear resistive network. Every drop and "
              "current at {:g} times the power is therefore exactly {:g} times the figure at the "
              "workload's power, and the scaled columns below were computed that way, not solved "
              "again. The worst point is the supply pin with the largest drop. The core centre is "
              "the middle half of the core on each axis, and a point beside the keep-out lies within "
              "{:g} um of it.".format(factor, factor, KEEPOUT_MARGIN_UM), ""]
    rows = []
    for result in results:
        instance, x, y, drop = result["worst"]
        volts = result["script"]["volts"]
        drop_pct = 100 * drop * factor / volts
        status = "FAIL" if drop_pct > DROP_LIMIT_PCT else "pass"
        rows.append([result["net"], "worst", f"{drop * 1e3:.3f}", f"{drop * factor * 1e3:.3f}",
                     f"{drop_pct:.3f}%", at(x, y), result["place"], instance])
        for region in ("core centre", "beside the keep-out"):
            if region in result["regions"]:
                name, rx, ry, rdrop = result["regions"][region]
                rows.append(["", region, f"{rdrop * 1e3:.3f}", f"{rdrop * factor * 1e3:.3f}",
                             f"{100 * rdrop * factor / volts:.3f}%", at(rx, ry), region, name])
        figure(result["net"], "drop", f"{drop * 1e3:.4f}", "mV", where=f"{instance} {at(x, y)}")
        figure(result["net"], f"drop_x{factor:g}", f"{drop * factor * 1e3:.4f}", "mV")
        figure(result["net"], f"drop_x{factor:g}_pct", f"{drop_pct:.4f}", "%", DROP_LIMIT_PCT, status,
               f"{result['place']} {at(x, y)}")
    lines += table(["Rail", "Point", "Drop (mV)", f"x{factor:g} (mV)", f"x{factor:g} share",
                    "Location (um)", "Region", "Pin of"], rows)
    lines += ["The sign-off ir check ({}) reads the same worst drops: {}.".format(
        run["ir_status"], "; ".join(f"{result['net']} {result['drop_item']['mv']} mV"
                                    for result in results)), ""]
    for result in results:
        picture = f"{result['net']}_drop.png"
        floor = draw_map(os.path.join(args.out, picture), result["points"], result["worst"], result["die"],
                         result["core"], keepout, result["pads"], result["sources"])
        lines += [f".. figure:: {picture}", "   :width: 560", "",
                  "   {} drop at the workload's power in {:g} um bins, each showing its worst pin. The "
                  "colour runs from blue at {:.3f} mV, the smallest drop in the core, through yellow to red at "
                  "{:.3f} mV, as in the bar at the right. Grey bins hold no supply pin. The outlines are "
                  "the die, the core, the keep-out (dark red) and the {} supply pads with their sources "
                  "(black squares), and the cross marks the worst point.".format(
                      result["net"], BIN_UM, floor * 1e3, result["worst"][3] * 1e3, result["net"]), ""]

    # Current density
    lines += ["Current density", "---------------", "",
              "Each segment's current from the analysis is multiplied by {:g} and compared with the "
              "AVERAGE DCCURRENTDENSITY of its layer in the technology LEF, by the current density "
              "check (scripts/current_density.py). A metal segment is allowed its layer's limit times "
              "the width of the metal it lies on, and a via array's current is shared evenly among its "
              "cuts, each allowed the cut layer's figure in mA. Shares are of the full DC limit, "
              "against {:.0%}. The regions are the core, the ring (the ring and every joint between it "
              "and a strap or rail) and the pads (the straps from the ring into the pads and the pad "
              "cells' own supply pins, which run around the pad ring).".format(factor, over), ""]
    for result in results:
        groups = defaultdict(list)
        for item in result["straps"]:
            groups[item["layer"], "strap"].append(item)
        for item in result["vias"]:
            groups[item["layer"], "via"].append(item)
        rows = []
        for (layer, kind), items in sorted(groups.items(), key=lambda entry: layer_order.index(entry[0][0])):
            shares = []
            for region in ("core", "ring", "pad"):
                inner = [item["use"] for item in items if item["region"] == region]
                shares.append(pct(max(inner)) if inner else "-")
                if inner:
                    figure(result["net"], f"share_{layer}_{kind}_{region}", f"{100 * max(inner):.2f}", "%",
                           f"{100 * over:g}", "FAIL" if max(inner) > over else "pass", f"{len(inner)} items")
            peak = max(item["current"] for item in items) * factor * 1e3
            count = sum(item["use"] > over for item in items)
            rows.append([layer, kind, len(items), f"{peak:.3f}", *shares, count])
        lines += [f"{result['net']}:", ""]
        lines += table(["Layer", "Kind", "Items", f"Max mA x{factor:g}", "Core", "Ring", "Pads", "Over"], rows)
        named = []
        for label, items in (("worst strap", result["straps"]), ("worst via", result["vias"]),
                             ("worst ring strap", [i for i in result["straps"] if i["region"] == "ring"]),
                             ("worst ring via", [i for i in result["vias"] if i["region"] == "ring"]),
                             ("worst pad strap", [i for i in result["straps"] if i["region"] == "pad"]),
                             ("worst pad via", [i for i in result["vias"] if i["region"] == "pad"])):
            if not items:
                named.append([label, "-", "none judged", "", "", "", ""])
                continue
            worst = max(items, key=lambda item: item["use"])
            named.append([label] + describe(worst))
            figure(result["net"], label.replace(" ", "_"), f"{100 * worst['use']:.2f}", "%", f"{100 * over:g}",
                   "FAIL" if worst["use"] > over else "pass", " ".join(describe(worst)[:3]))
        lines += table(["Item", "Layer", "Location (um)", "Width or cuts", f"mA x{factor:g}",
                        "Limit (mA)", "Share"], named)
        if result["unplaced"]:
            lines += [f"{len(result['unplaced'])} segments of {result['net']} lie on none of the net's metal "
                      "and could not be judged, which fails this report.", ""]
            figure(result["net"], "segments_not_judged", len(result["unplaced"]), "", 0, "FAIL")

    # Pads
    lines += ["Core supply pads", "----------------", "",
              "A pad's current is the current leaving its source, summed over the analysis segments "
              "that cross the edge of the source box. Part of it runs straight down the pad's strap "
              "into the ring, and the rest runs along the pad ring's supply rails and enters the ring "
              "through the straps of the neighbouring pads. The last column is the largest share of "
              "the DC limit on the pad itself and its strap as far as the core edge.", ""]
    rows = []
    for result in results:
        for pad in sorted(result["pads"], key=lambda pad: SIDES.index(pad["side"])):
            x, y, flowing = pad["source"]
            local = max((item["use"] for item in pad["items"]), default=None)
            rows.append([result["net"], pad["name"], pad["side"], at(x, y), f"{flowing * 1e3:.2f}",
                         f"{flowing * factor * 1e3:.2f}", pct(flowing / result["fed"]),
                         pct(local) if local is not None else "-"])
            figure(result["net"], f"pad_current_{pad['name']}", f"{flowing * 1e3:.3f}", "mA",
                   where=f"{pad['side']} {at(x, y)} share {pct(flowing / result['fed'])}")
        rows.append([result["net"], "all", "", "", f"{result['fed'] * 1e3:.2f}",
                     f"{result['fed'] * factor * 1e3:.2f}", pct(result["fed"] / result["current"]) + " of load", ""])
    lines += table(["Rail", "Pad", "Side", "Source (um)", "mA", f"mA x{factor:g}", "Share", "Worst share"], rows)
    for result in results:
        low = min(result["pads"], key=lambda pad: pad["source"][2])
        high = max(result["pads"], key=lambda pad: pad["source"][2])
        if high["source"][2] - low["source"][2] < 0.005 * result["fed"]:
            lines.append(f"On {result['net']}, the pads share the load evenly.")
            continue
        lines.append("On {}, the {} pad carries the least ({}) and the {} pad the most ({}), against {} for "
                     "an even split.".format(result["net"], low["side"], pct(low["source"][2] / result["fed"]),
                                             high["side"], pct(high["source"][2] / result["fed"]),
                                             pct(1 / len(result["pads"]))))
    lines.append("")

    # Left out
    lines += ["Left out", "--------", "",
              "* The pads' own supply current, and the bond pads and pad cells between the bond pad "
              "and the source, which sits where the strap lands on the pad's pin.",
              "* The solver's links between the pin layers of one instance (a pad's Metal3 to TopMetal2 "
              "pins, a macro's or cell's pins) carry no geometry and are missing from its segment "
              "currents, so they are not judged."]
    for result in results:
        if result["pin_vias"]:
            lines.append(f"* {result['pin_vias']} vias inside cell pins of {result['net']}, which the "
                         "segment currents do not resolve.")
    lines += ["* Dynamic drop and glitch power: the analysis is static and its activity has no glitches.", ""]

    with open(os.path.join(args.out, "grid_report.rst"), "w") as stream:
        stream.write("\n".join(lines))
    with open(os.path.join(args.out, "grid_report.csv"), "w", newline="") as stream:
        stream.write(f"# Generated by {SCRIPT} {origin}\n")
        writer = csv.writer(stream)
        writer.writerow(["rail", "item", "value", "unit", "limit", "status", "where"])
        writer.writerows(figures)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Power grid report of a sign-off run")
    parser.add_argument("--signoff", default="build/signoff/lodestar", help="the sign-off run's folder")
    parser.add_argument("--out", default="build/lodestar/reports/grid")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--db", help="database of the run; default the one its ir step read")
    parser.add_argument("--def", dest="def_file", help="DEF instead of a database")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="cell LEFs to read with --def")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="keep-out box in um, instead of the database's keep-out property")
    parser.add_argument("--lef", default=density.TECH_LEF)
    args = parser.parse_args()
    args.ir = os.path.join(args.signoff, "ir")

    try:
        run_file = os.path.join(args.signoff, "report.json")
        run = read_run(run_file)
        for net_name in args.nets:
            if net_name not in SUPPLY_PADS:
                raise InputError(f"no supply pad is known for {net_name}")
        layers, limits = density.read_tech(args.lef)
        if args.def_file:
            block = density.read_design(None, args.def_file, args.lef, args.cell_lef)
            design = f"the DEF {args.def_file}, not compared with the run's database"
        else:
            database = args.db or read_ir_script(os.path.join(args.ir, f"{args.nets[0]}.tcl"),
                                                 args.nets[0])["odb"]
            if not os.path.isfile(database):
                raise InputError(f"database {database} is missing")
            digest = sha256(database)
            recorded = {value for key, value in run["inputs"].items() if key.endswith(".odb")}
            if digest not in recorded:
                raise InputError(f"{database} is not the database that the run signed off")
            block = density.read_design(database, None, args.lef)
            design = f"{database} (sha256 {digest[:12]})"
        keepout = tuple(args.keepout) if args.keepout else keepout_of(block)
        results = [analyse_net(args, run, block, layers, limits, net_name, keepout) for net_name in args.nets]
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(run_file), datetime.timezone.utc)
        origin = (f"from the sign-off run in {args.signoff} (report.json of {stamp:%Y-%m-%d %H:%M} UTC, "
                  f"verdict {run['verdict']}) on {design}")
        faults = write_outputs(args, run, results, [name for name, kind in layers], keepout, origin)
    except (InputError, OSError) as error:
        print(f"grid_report: error: {error}", file=sys.stderr)
        sys.exit(2)

    print(f"grid report in {args.out}: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
