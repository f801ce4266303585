# ==============================================================================
#  layout_image.py         placement picture, cells colored by unit
# ==============================================================================

# Two steps, since OpenROAD's Python has no drawing and KLayout's has no
# database reader:
#   openroad -python -no_init scripts/layout_image.py dump DB SHAPES.json [LABEL=PATTERN,...]
#   $PYTHON_EXE scripts/layout_image.py draw SHAPES.json IMAGE.png
# Cells whose names match a marked pattern are drawn in the marks' colors,
# with a frame around each.
# A streamed layout is drawn in KLayout alone:
#   $PYTHON_EXE scripts/layout_image.py layout GDS LAYERS.lyp IMAGE.png

import fnmatch
import json
import re
import sys

# ------------------------------------------------------------------------------
#  Dump, in OpenROAD
# ------------------------------------------------------------------------------


def dump(database, path, marks=()):
    import openroad

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {database}")
    block = openroad.get_db_block()
    scale = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]

    shapes = {"die": [[p.getX() / scale, p.getY() / scale] for p in block.getDieAreaPolygon().getPoints()],
              "macros": [], "cells": {}, "straps": [], "pins": [], "marks": {}}
    patterns = []
    for mark in marks:
        label, names = mark.split("=", 1)
        shapes["marks"][label] = []
        patterns += [(label, pattern) for pattern in names.split(",")]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append([inst.getName()] + microns(inst.getBBox()))
        elif master.isCore() and master.getType() != "CORE_SPACER":
            name = inst.getName()
            label = next((label for label, pattern in patterns if fnmatch.fnmatchcase(name, pattern)), None)
            if label:
                shapes["marks"][label].append(microns(inst.getBBox()))
                continue
            # Clock tree cells carry an escaped '/' of the net they drive
            parts = re.split(r"(?<!\\)/", name)
            unit = parts[0] if len(parts) > 1 else "top level and repair"
            shapes["cells"].setdefault(unit, []).append(microns(inst.getBBox()))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal1":
                    shapes["straps"].append(microns(shape))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes["pins"].append(microns(box))
    with open(path, "w") as handle:
        json.dump(shapes, handle)

# ------------------------------------------------------------------------------
#  Draw, in KLayout
# ------------------------------------------------------------------------------


MARK_COLORS = [0xff00ff, 0x000000, 0x00c000, 0x0060ff]
MARK_MARGINS = [12, 2, 2, 2]
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]


def draw(path, image):
    import os
    import tempfile

    import klayout.db as kdb
    import klayout.lay as klay

    with open(path) as handle:
        shapes = json.load(handle)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bru")

    def box(values):
        return kdb.DBox(*values)

    frame = layout.layer(1, 0, "die")
    top.shapes(frame).insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in shapes["die"]]))

    units = sorted(shapes["cells"], key=lambda unit: (unit == "top level and repair", unit))
    layers = []
    for number, unit in enumerate(units):
        layer = layout.layer(10 + number, 0, unit)
        layers.append((layer, unit))
        for values in shapes["cells"][unit]:
            top.shapes(layer).insert(box(values))
    # Each unit is named at the center of its cells
    for number, unit in enumerate(units):
        if unit == "top level and repair":
            continue
        cells = shapes["cells"][unit]
        x = sum((c[0] + c[2]) / 2 for c in cells) / len(cells)
        y = sum((c[1] + c[3]) / 2 for c in cells) / len(cells)
        top.shapes(layout.layer(6, 0, "unit names")).insert(kdb.DText(unit, kdb.DTrans(kdb.DVector(x, y))))
    macro_layer = layout.layer(2, 0, "macros")
    text_layer = layout.layer(3, 0, "names")
    for name, *values in shapes["macros"]:
        top.shapes(macro_layer).insert(box(values))
        center = box(values).center()
        label = name.split("/")[-2].split(".")[-1] if "/" in name else name
        top.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(center)))
    strap_layer = layout.layer(4, 0, "TopMetal1 straps")
    for values in shapes["straps"]:
        top.shapes(strap_layer).insert(box(values))
    pin_layer = layout.layer(5, 0, "pins")
    for values in shapes["pins"]:
        top.shapes(pin_layer).insert(box(values).enlarged(3, 3))
    marks = sorted(shapes.get("marks", {}))
    for number, label in enumerate(marks):
        layer = layout.layer(40 + number, 0, label)
        margin = MARK_MARGINS[number % len(MARK_MARGINS)]
        for values in shapes["marks"][label]:
            top.shapes(layer).insert(box(values).enlarged(margin, margin))

    with tempfile.TemporaryDirectory() as folder:
        layout_path = os.path.join(folder, "bru.oas")
        layout.write(layout_path)
        view = klay.LayoutView()
        view.load_layout(layout_path, True)
        view.clear_layers()

        def show(layer_number, color, dither=0, width=1, transparent=False):
            properties = klay.LayerPropertiesNode()
            properties.source = f"{layer_number}/0@1"
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = dither
            properties.width = width
            properties.transparent = transparent
            view.insert_layer(view.end_layers(), properties)

        for number, (layer, unit) in enumerate(layers):
            color = 0xa0a0a0 if unit == "top level and repair" else PALETTE[number % len(PALETTE)]
            show(10 + number, color)
        show(2, 0x606060, dither=2, width=2)
        show(4, 0xc8a000, dither=1)
        show(5, 0xff0000)
        for number, label in enumerate(marks):
            show(40 + number, MARK_COLORS[number % len(MARK_COLORS)], dither=1, width=2, transparent=True)
        show(1, 0x000000, dither=1, width=2)
        show(3, 0x000000)
        show(6, 0x000000)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", "40")
        view.max_hier()
        view.zoom_fit()
        view.save_image(image, 1600, 1100)

    for number, (layer, unit) in enumerate(layers):
        color = 0xa0a0a0 if unit == "top level and repair" else PALETTE[number % len(PALETTE)]
        print(f"#{color:06x}  {unit:<24} {len(shapes['cells'][unit]):>7} cells")
    for number, label in enumerate(marks):
        color = MARK_COLORS[number % len(MARK_COLORS)]
        print(f"#{color:06x}  {label:<24} {len(shapes['marks'][label]):>7} cells, framed")


# ------------------------------------------------------------------------------
#  Layout, in KLayout
# ------------------------------------------------------------------------------


def layout(gds, properties, image):
    import klayout.lay as klay

    view = klay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(properties)
    # Cell contents below the standard cells are hidden, so that the picture
    # shows the macros, the wiring and the grid
    view.max_hier_levels = 1
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(image, 1600, 1100)


if __name__ == "__main__":
    if len(sys.argv) >= 4 and sys.argv[1] == "dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "layout":
        layout(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: layout_image.py dump DB SHAPES.json [LABEL=PATTERN,...] | draw SHAPES.json IMAGE.png"
                 " | layout GDS LAYERS.lyp IMAGE.png")
