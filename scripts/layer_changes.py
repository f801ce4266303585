# -----------------------------------------------------------------------------
# layer_changes.py  Layers whose shapes differ between two layouts
# -----------------------------------------------------------------------------

# Runs in openroad -python. A via counts on its cut layer and on both metal
# layers that hold its enclosures, so the list is the set of masks that change.

import argparse
import sys
from collections import Counter

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def via_shapes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        yield layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def shapes(block):
    """Every wire, via and special shape, and every placed cell, by layer."""
    found = {}

    def add(layer, key):
        found.setdefault(layer, Counter())[key] += 1

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            piece = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        point = shape.getViaXY()
                        x, y = (point.x(), point.y()) if hasattr(point, "x") else point
                        for layer, box in via_shapes(via, x, y):
                            add(layer, (net.getName(), box))
                    else:
                        add(shape.getTechLayer().getName(),
                            (net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, shape in via_shapes(via, x, y):
                        add(layer, (net.getName(), shape))
                else:
                    add(box.getTechLayer().getName(),
                        (net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for inst in block.getInsts():
        x, y = inst.getLocation()
        add("cells", (inst.getName(), inst.getMaster().getName(), x, y, inst.getOrient()))
    return found


def main():
    parser = argparse.ArgumentParser(description="List the layers whose shapes differ between two databases.")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args(sys.argv[1:])

    start = shapes(load(args.start))
    final = shapes(load(args.final))
    changed = []
    for layer in sorted(set(start) | set(final)):
        before = start.get(layer, Counter())
        after = final.get(layer, Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        state = "changed" if removed or added else "same"
        print(f"layer_changes: {layer:10s} {state:8s} {removed:6d} removed {added:6d} added "
              f"of {sum(before.values())}")
        if removed or added:
            changed.append(layer)
    print(f"layer_changes: changed layers: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
