# Stream-out of the final DEF to GDS, with the kit's cell layouts, seal ring and fill
import json
import os
import pathlib
import re
import sys
import time

import pya

start = time.time()


def log(message):
    print(f"[{time.time() - start:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
def_path = pathlib.Path(def_file)  # noqa: F821, from -rd
gds_path = pathlib.Path(gds_file)  # noqa: F821, from -rd
views = json.loads(def_path.with_suffix(".stream.json").read_text())
design = views["design"]

# Cell layouts
# Every LEF after the technology LEF needs a GDS of the same name, from the
# kit's libraries first. The kit ships no bond pad, so bondpad_70x70 comes
# from the platform that its LEF comes from. The SRAMs share leaf cells of
# the same name and content, so each is read once.
lefs = [pathlib.Path(path) for path in views["lefs"]]
for lef in lefs:
    if not lef.is_file():
        fail(f"LEF {lef} is missing")
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for lef in lefs[1:]:
    found = sorted(kit.glob(f"libs.ref/*/gds/{lef.stem}.gds")) + \
        sorted(platform.glob(f"gds/{lef.stem}.gds"))
    if not found:
        fail(f"no GDS for {lef.name}")
    library.read(str(found[0]), library_options)
    log(f"library {found[0]}")

# DEF to layout
# LEF paths are given whole: a relative path in a .lyt counts from the DEF's
# folder, and vias would be lost with only a warning.
technology = pya.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = str(platform / "sg13g2.map")
lefdef.lef_files = [str(lef) for lef in lefs]
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [library]
layout = pya.Layout()
layout.read(str(def_path), options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF has no design {design}")
log(f"read {def_path}: {layout.cells()} cells")

# Stream checks
def_text = def_path.read_text()

used_vias = set()
for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;(.*?)^END (?:SPECIAL)?NETS", def_text,
                          re.S | re.M):
    used_vias.update(re.findall(r"\)\s+([A-Za-z_][\w.\[\]/-]*)", section))
used_vias -= {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "STEP", "BY"}
missing_vias = sorted(name for name in used_vias if layout.cell(f"VIA_{name}") is None)
if missing_vias:
    fail(f"{len(missing_vias)} vias of the DEF have no layout: {' '.join(missing_vias[:10])}")
log(f"vias: {len(used_vias)} kinds, each with a layout")

empty = []
shipped_empty = []
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    source = library.cell(cell.name)
    if source is not None and source.is_empty():
        shipped_empty.append(cell.name)
    else:
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
log(f"cells: none empty, except {len(shipped_empty)} that the kit ships empty")

if [cell.name for cell in layout.top_cells()] != [design]:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}, expected only {design}")

pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M).group(1)
ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", pins, re.M))
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
unlabelled = sorted(ports - labels)
if not ports or unlabelled:
    fail(f"{len(unlabelled)} of {len(ports)} ports have no label: {' '.join(unlabelled[:10])}")
log(f"ports: {len(ports)}, each labelled")

# Seal ring
# Drawn by the kit's sealring PCell around the whole die, and flattened into
# the top cell, since sign-off takes extra shapes only there.
die = top.bbox_per_layer(layout.layer(189, 4))
seal_library = pya.Library.library_by_name("SG13_dev")
if seal_library is None:
    fail("the kit's SG13_dev PCell library is not loaded (run klayout -n sg13g2)")
seal_declaration = seal_library.layout().pcell_declaration("sealring")
defaults = seal_declaration.params_as_hash(seal_declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal = layout.add_pcell_variant(seal_library, seal_declaration.id(), {
    "w": f"{die.width() * layout.dbu - 2 * edge}u",
    "l": f"{die.height() * layout.dbu - 2 * edge}u"})
top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom))).flatten()
layout.delete_cell_rec(seal)
log("seal ring")

# Fill
# Fill shapes are boxes on a global grid of footprints inside the seal ring.
# A footprint is kept where it touches no blockage of its layer. Blockages
# stay unmerged and are sized one by one, because a merged free area is one
# polygon with thousands of holes, and testing against it took a quarter of
# an hour a layer.


def um(value):
    return round(value / layout.dbu)


def unmerged(region):
    region.merged_semantics = False
    return region


def drawn(layer, skip):
    region = unmerged(pya.Region())
    for datatype in (0, 2, 23):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(skip)
            region.insert(shapes)
    return region


def outlines(names, margin):
    region = unmerged(pya.Region())
    for instance in top.each_inst():
        if instance.cell.name in names:
            region.insert(instance.bbox().enlarged(um(margin), um(margin)))
    return region


seal_hole = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).holes()
frame = unmerged(pya.Region(die) - seal_hole.sized(-um(5.0)))
inner = seal_hole.bbox()
keepout = unmerged(pya.Region(pya.Box(*[um(value) for value in views["keepout_um"]])))

# Pads and SRAMs are kept clear of metal fill by their outlines. The pad
# ring's fillers and corners block by their own metal, which leaves Metal2
# over them free: without that fill the window over the keep-out and the
# northeast corner read 24% of Metal2, under the 25% of M2Fil.h.
placed = {instance.cell.name for instance in top.each_inst()}
pad_cells = {name for name in placed if name.startswith(("sg13g2_IOPad", "bondpad_"))}
ring_cells = {name for name in placed if name.startswith(("sg13g2_Filler", "sg13g2_Corner"))}
macro_cells = {name for name in placed if name.startswith("RM_IHPSG13_")}
cell_names = {name for name in placed if not name.startswith("VIA_")}
core_cells = cell_names - pad_cells - ring_cells - macro_cells
skip = [layout.cell(name).cell_index() for name in pad_cells | macro_cells]
pad_area = outlines(pad_cells, 3.0)
macro_area = outlines(macro_cells, 1.0)


def fill(name, blocked, pitch, shapes):
    step = um(pitch)
    footprints = unmerged(pya.Region())
    for x in range(inner.left // step * step, inner.right, step):
        for y in range(inner.bottom // step * step, inner.top, step):
            footprints.insert(pya.Box(x, y, x + step, y + step))
    kept = unmerged(footprints.not_interacting(unmerged(blocked)))
    for layer, datatype, margin in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(kept.sized(-um(margin)))
    log(f"{name} fill: {kept.count()} footprints of {pitch} um")


# Activ and GatPoly take no fill over or beside any cell, nor in the
# keep-out. Neighbouring fills stand 1.3 um apart on Activ (AFil.b asks
# 0.42) and 0.9 um on GatPoly (GFil.c asks 0.8), and the GatPoly box covers
# the Activ box by 0.2 um on every side, over the 0.18 um end cap of GFil.j.
fill("Activ and GatPoly", frame + keepout + outlines(cell_names, 1.5), 5.0,
     [(1, 22, 0.65), (5, 22, 0.45)])

# Metal1 to Metal5 keep 1.0 um (Metal1 0.9 um) from drawn metal of their own
# layer, from the SRAMs (solid on Metal1 to Metal4) and from the pad ring.
# Metal1 stays off the standard cells, which are full of it between their
# rails. Its squares are 4.2 um rather than 4.0, since its global minimum
# of 35% is the one with the least margin.
for number, layer in enumerate([8, 10, 30, 50, 67], start=1):
    blocked = frame + keepout + pad_area
    if number == 1:
        core_skip = skip + [layout.cell(name).cell_index() for name in core_cells]
        blocked += drawn(layer, core_skip).sized(um(0.5)) + outlines(core_cells, 0.5)
    else:
        blocked += drawn(layer, skip).sized(um(0.5))
    if number <= 4:
        blocked += macro_area
    fill(f"Metal{number}", blocked, 5.0, [(layer, 22, 0.4 if number == 1 else 0.5)])

# Metal2 to Metal5 between the wires
# The squares alone left Metal2 at 28.8% of the die, under the 35% of M2.j,
# and 800 um windows of Metal2 to Metal5 over the routed logic at 20.5 to
# 23.9%, under the 25% of MFil.h (sign-off run of the third route): routed
# logic has few free squares of 6 um. In tiles of 100 um, the area 0.42 um
# clear of drawn metal, fill and blockages (MFil.c) is cut by lines of
# 0.42 um every 5.42 um in both directions, so that no piece's outline
# exceeds 5 um (MFil.a2 takes the larger side of the outline), and opened
# by 1 um (M2Fil.a1). Tiles shrink by 0.21 um, so pieces of neighbouring
# tiles stand 0.42 um apart. Where an opening splits a free area with a
# short neck, its pieces can stand closer than 0.42 um (M2Fil.b), and a
# stepped piece can be under 1 um corner to corner: such pieces are
# dropped. A tile takes pieces only until its layer covers 40% of it: with
# every piece, Metal4 and Metal5 covered 60.3% and 65.9% of the die, over
# the 60% of M4.k and M5.k.
strip_tile = um(100.0)
target = 0.40
period = um(5.42)
gap = um(0.42)


def grid_lines(box):
    lines = pya.Region()
    for x in range(box.left // period * period + period - gap, box.right, period):
        lines.insert(pya.Box(x, box.bottom, x + gap, box.top))
    for y in range(box.bottom // period * period + period - gap, box.top, period):
        lines.insert(pya.Box(box.left, y, box.right, y + gap))
    return lines


def opened(region):
    return region.sized(-um(0.5)).sized(um(0.5))


for number, layer in [(2, 10), (3, 30), (4, 50), (5, 67)]:
    static = frame + keepout + pad_area
    if number <= 4:
        static += macro_area
    static = static.dup()
    static.merged_semantics = True
    static.merge()
    indexes = [index for index in (layout.find_layer(layer, datatype) for datatype in (0, 2, 22, 23))
               if index is not None]
    pieces_kept = unmerged(pya.Region())
    dropped = 0
    for x in range(inner.left, inner.right, strip_tile):
        for y in range(inner.bottom, inner.top, strip_tile):
            box = pya.Box(x, y, min(x + strip_tile, inner.right), min(y + strip_tile, inner.top))
            taken = unmerged(pya.Region())
            for index in indexes:
                shapes = top.begin_shapes_rec_overlapping(index, box.enlarged(um(1.0), um(1.0)))
                shapes.unselect_cells(skip)
                taken.insert(shapes)
            wanted = target * box.area() - (taken & pya.Region(box)).area()
            if wanted <= 0:
                continue
            free = pya.Region(box.enlarged(-gap // 2, -gap // 2)) - static - taken.sized(gap)
            if free.is_empty():
                continue
            pieces = opened(opened(free) - grid_lines(box))
            bad = pieces.space_check(gap).polygons() + pieces.width_check(um(1.0)).polygons()
            kept = pieces.not_interacting(bad)
            dropped += pieces.count() - kept.count()
            for piece in kept.each():
                if wanted <= 0:
                    break
                pieces_kept.insert(piece)
                wanted -= piece.area()
    top.shapes(layout.layer(layer, 22)).insert(pieces_kept)
    log(f"Metal{number} fill between wires: {pieces_kept.count()} pieces, "
        f"{pieces_kept.area() * layout.dbu ** 2 / 1e6:.3f} mm2; {dropped} pieces dropped")

# Metal1 in the filler cells
# A window that holds the keep-out, which takes no Metal1, stays under the
# 25% of M1Fil.h unless the rows carry more Metal1. A standard-cell filler
# has only its rails on Metal1, so it takes one box between them, 0.45 um
# clear of the rails and of the cell's edge, where a neighbour's Metal1 may
# lie. Boxes under 1 um (M1Fil.a1) are left out, and so is a box within
# 0.42 um (MFil.c) of a wire at the top.
filler_boxes = {}
for name in core_cells:
    if not name.startswith("sg13g2_fill_"):
        continue
    cell = layout.cell(name)
    outline = cell.bbox_per_layer(layout.layer(189, 4))
    rails = pya.Region(cell.begin_shapes_rec(layout.layer(8, 0)))
    free = pya.Region(outline).sized(-um(0.45)) - rails.sized(um(0.45))
    box = free.bbox()
    if free.count() == 1 and free.is_box() and min(box.width(), box.height()) >= um(1.0):
        filler_boxes[name] = box
filler_fill = unmerged(pya.Region())
for instance in top.each_inst():
    box = filler_boxes.get(instance.cell.name)
    if box is not None:
        filler_fill.insert(box.transformed(instance.trans))
cell_skip = skip + [layout.cell(name).cell_index() for name in core_cells | ring_cells]
routing = drawn(8, cell_skip).sized(um(0.42)) + keepout
filler_fill = filler_fill.not_interacting(unmerged(routing))
top.shapes(layout.layer(8, 22)).insert(filler_fill)
log(f"Metal1 fill in filler cells: {filler_fill.count()} boxes")

# TopMetal fill: 7 um squares, 3.2 um apart (TM1Fil.b, TM2Fil.b) and at
# least 3.6 um from drawn TopMetal (TM1Fil.c, TM2Fil.c). The keep-out is
# open to TopMetal2 only.
for name, layer in [("TopMetal1", 126), ("TopMetal2", 134)]:
    blocked = drawn(layer, skip).sized(um(2.0)) + frame + pad_area
    if layer != 134:
        blocked += keepout
    fill(name, blocked, 10.2, [(layer, 22, 1.6)])

# Output
writer = pya.SaveLayoutOptions()
writer.write_context_info = False
writer.gds2_write_timestamps = False
gds_path.parent.mkdir(parents=True, exist_ok=True)
layout.write(str(gds_path), writer)
log(f"wrote {gds_path}")
