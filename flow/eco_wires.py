# ==============================================================================
#  eco_wires.py            patched wiring written into the joined database
# ==============================================================================

# Runs in openroad -python. The joined database keeps every object of the
# released one. Each net that the patch routed gets its wire from the patched
# DEF, so nothing else passes through a DEF.

import re
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
eco_dir = design.evalTclString("source flow/settings.tcl; set layout_dir")
design.evalTclString(f"read_db {eco_dir}/joined.odb")
block = openroad.get_db_block()
tech_db = openroad.get_db_tech()

names = [line.split()[1] for line in open(f"{eco_dir}/nets_routed.txt") if line.strip()]

# ------------------------------------------------------------------------------
#  Wiring of the patched DEF
# ------------------------------------------------------------------------------

wiring = {}
inside = False
current = None
with open(f"{eco_dir}/patched.def") as handle:
    for line in handle:
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith("END NETS"):
            break
        if text.startswith("- "):
            name = text.split()[1]
            current = name if name in names else None
            if current:
                wiring[current] = []
        if current:
            wiring[current].append(text)
        if text.endswith(";"):
            current = None

# ------------------------------------------------------------------------------
#  Encoding
# ------------------------------------------------------------------------------

token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def encode(net, lines):
    text = " ".join(lines)
    match = re.search(r"\+ ROUTED\b(.*);\s*$", text)
    if match is None:
        return 0
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    count = 0
    for element in re.split(r"\bNEW\b", match.group(1)):
        parts = token.findall(element)
        if not parts:
            continue
        layer = tech_db.findLayer(parts[0][7])
        if layer is None:
            sys.exit(f"eco_wires: {net.getName()}: no layer in '{element.strip()}'")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        for px, py, ext, rx1, ry1, rx2, ry2, word in parts[1:]:
            if px:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if ext:
                    encoder.addPoint(x, y, int(ext))
                else:
                    encoder.addPoint(x, y)
            elif rx1:
                encoder.addRect(int(rx1), int(ry1), int(rx2), int(ry2))
            elif word in ("TAPER",):
                continue
            else:
                via = tech_db.findVia(word)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(word)
                    if block_via is None:
                        sys.exit(f"eco_wires: {net.getName()}: unknown word {word}")
                    encoder.addVia(block_via)
        count += 1
    encoder.end()
    return count


for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_wires: no net {name}")
    paths = encode(net, wiring.get(name, []))
    print(f"eco_wires: {name:40s} {paths:4d} paths")

design.evalTclString(f"write_db {eco_dir}/wired.odb")
