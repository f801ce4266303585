# ==============================================================================
#  eco_route.py            routes the patch's nets below Metal4
# ==============================================================================

# Runs in openroad -python on the joined DEF. Every other net near the patch
# becomes a special net whose wires are fixed shapes, so the router can move
# nothing but the patch's nets. The scratch DEF gives only their wiring.

import os
import re
import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/settings.tcl")
eco_dir = tcl("set layout_dir")
threads = int(os.environ.get("THREADS", "8"))
margin_um = float(os.environ.get("ECO_MARGIN", "60"))
bottom_layer, top_layer = "Metal2", "Metal3"

# ------------------------------------------------------------------------------
#  Joined layout
# ------------------------------------------------------------------------------

tcl(f"set_thread_count {threads}")
tcl("read_lef $platform_dir/lef/sg13g2_tech.lef")
tcl("read_lef $platform_dir/lef/sg13g2_stdcell.lef")
tcl("foreach master $sram_masters { read_lef $sram_dir/lef/$master.lef }")
tcl(f"read_def {eco_dir}/joined.def")

block = openroad.get_db_block()
tech_db = openroad.get_db_tech()
dbu = block.getDbUnitsPerMicron()

# A held net that the router cannot pass, mostly a wire over a spare cell's
# pins, is released in the next round and routed again whole below Metal4.
# Each round starts from the joined DEF in a new process.
round_number = int(os.environ.get("ECO_ROUND", "1"))
max_rounds = 5
released_path = f"{eco_dir}/released_nets.txt"
if round_number == 1 and os.path.exists(released_path):
    os.remove(released_path)
# The nets that earlier runs had to release are given in eco/LEVEL.release
# and start the first round
seed_path = f"eco/{tcl('set design')}.release"
if round_number == 1 and os.path.exists(seed_path):
    with open(released_path, "w") as handle:
        handle.write(open(seed_path).read())
released = [line.strip() for line in open(released_path) if line.strip() and not line.startswith("#")] \
    if os.path.exists(released_path) else []

whole, branches = [], {}
with open(f"{eco_dir}/nets.txt") as plan:
    for line in plan:
        fields = line.split()
        if fields[0] == "whole":
            whole.append(fields[1])
        elif fields[0] == "branch":
            branches[fields[1]] = fields[2:]
        else:
            sys.exit(f"eco_route: unreadable plan line: {line.strip()}")
whole += [name for name in released if name not in whole]
routed = set(whole) | set(branches)
print(f"eco_route: round {round_number}, {len(released)} held nets released")

# ------------------------------------------------------------------------------
#  Patch region
# ------------------------------------------------------------------------------


def pin_box(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def find_iterm(key):
    inst_name, pin_name = key.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None:
        sys.exit(f"eco_route: no instance {inst_name}")
    iterm = inst.findITerm(pin_name)
    if iterm is None:
        sys.exit(f"eco_route: no pin {key}")
    return iterm


points = []
for name in whole:
    net = block.findNet(name)
    points += [pin_box(iterm) for iterm in net.getITerms()]
for name, keys in branches.items():
    points += [pin_box(find_iterm(key)) for key in keys]
margin = int(margin_um * dbu)
region = (min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
          max(x for x, _ in points) + margin, max(y for _, y in points) + margin)
print(f"eco_route: region ({region[0] / dbu:.1f}, {region[1] / dbu:.1f}) to "
      f"({region[2] / dbu:.1f}, {region[3] / dbu:.1f}) um")


def overlaps(box):
    return box.xMin() <= region[2] and box.xMax() >= region[0] and box.yMin() <= region[3] and box.yMax() >= region[1]


def inside(box):
    return box.xMin() >= region[0] and box.xMax() <= region[2] and box.yMin() >= region[1] and box.yMax() <= region[3]


def via_origin(shape):
    point = shape.getViaXY()
    return (point.x(), point.y()) if hasattr(point, "x") else tuple(point)

# ------------------------------------------------------------------------------
#  Held wires
# ------------------------------------------------------------------------------

# The Python API does not decode a wire's patches (RECT in the DEF), so they
# are read from the joined DEF
def def_patches(path):
    patches = {}
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    name = None
    with open(path) as handle:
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
            if " RECT " not in f" {text} ":
                continue
            match = pattern.search(text)
            if match is None:
                sys.exit(f"eco_route: unreadable patch of {name}: {text}")
            layer, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return patches


patches = def_patches(f"{eco_dir}/joined.def")


def outside(x1, y1, x2, y2, box):
    """The parts of a rectangle outside a box."""
    pieces = [(x1, y1, min(x2, box[0]), y2), (max(x1, box[2]), y1, x2, y2),
              (max(x1, box[0]), y1, min(x2, box[2]), min(y2, box[1])),
              (max(x1, box[0]), max(y1, box[3]), min(x2, box[2]), y2)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def wire_to_shapes(net, owner=None, keep_clear=None, held_back=None):
    """Turns a net's wire into fixed special shapes of the owner, by default
    the net itself. Those that touch keep_clear go to held_back instead."""
    wire = net.getWire()
    swire = odb.dbSWire.create(owner or net, "FIXED")

    def clear(x1, y1, x2, y2):
        return keep_clear is None or x1 > keep_clear[2] or x2 < keep_clear[0] or \
            y1 > keep_clear[3] or y2 < keep_clear[1]

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not clear(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                if shape.isVia():
                    if held_back is not None:
                        held_back.append((shape.getTechVia() or shape.getVia(), *via_origin(shape)))
                else:
                    # A wire that reaches the pin is held up to the cleared box
                    for piece_box in outside(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), keep_clear):
                        odb.dbSBox.create(swire, shape.getTechLayer(), *piece_box, "NONE")
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = via_origin(shape)
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            count += 1
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        if not clear(x1, y1, x2, y2):
            if held_back is not None:
                held_back.append((tech_db.findLayer(layer), x1, y1, x2, y2))
            continue
        odb.dbSBox.create(swire, tech_db.findLayer(layer), x1, y1, x2, y2, "NONE")
        count += 1
    odb.dbWire.destroy(wire)
    return count


def wire_near(net, wire):
    for _, x1, y1, x2, y2 in patches.get(net.getName(), []):
        if x1 <= region[2] and x2 >= region[0] and y1 <= region[3] and y2 >= region[1]:
            return True
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if overlaps(piece.shape.getBox()):
                return True
    return False


def top_level(net):
    level = 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            layer = (shape.getTechVia() or shape.getVia()).getTopLayer() if shape.isVia() else shape.getTechLayer()
            level = max(level, layer.getRoutingLevel())
    for layer, *_ in patches.get(net.getName(), []):
        level = max(level, tech_db.findLayer(layer).getRoutingLevel())
    return level


levels = {}
for name in released:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"eco_route: released net {name} has no wire")
    if top_level(net) > 3:
        print(f"eco_route: released net {name} loses its wires above Metal3")
    odb.dbWire.destroy(net.getWire())

held = converted = shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in routed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        if wire_near(net, wire):
            levels[name] = top_level(net)
            shapes += wire_to_shapes(net)
            converted += 1
        else:
            # Far wires leave the scratch database, which gives only the
            # patch's wiring
            odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held, {converted} near the patch as {shapes} fixed shapes")

tap_shapes = {}

# A branch is routed from its nearest old pin to the new ones. The global
# router skips a net with fixed shapes, so its old wire is held as the shapes
# of a stand-in net, all but those on the old pin that the branch starts
# from, and joins the branch again in the patched DEF.
for number, (name, keys) in enumerate(branches.items()):
    net = block.findNet(name)
    if net.getWire() is not None:
        box = find_iterm(keys[0]).getBBox()
        margin_tap = int(0.5 * dbu)
        keep_clear = (box.xMin() - margin_tap, box.yMin() - margin_tap, box.xMax() + margin_tap,
                      box.yMax() + margin_tap)
        stand_in = odb.dbNet.create(block, f"eco_held_{number}")
        stand_in.setSpecial()
        tap_shapes[name] = []
        wire_to_shapes(net, stand_in, keep_clear, tap_shapes[name])
    for iterm in list(net.getITerms()):
        key = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        if key not in keys:
            iterm.disconnect()
    for bterm in list(net.getBTerms()):
        bterm.disconnect()

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

tcl(f"set_routing_layers -signal {bottom_layer}-{top_layer}")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
tcl(f"global_route -congestion_report_file {eco_dir}/congestion.rpt")

# Once the guides exist, the old shapes on each branch's first pin join that
# net as fixed shapes, so that the detailed router connects to them and keeps
# its cuts apart from theirs
for name, held_shapes in tap_shapes.items():
    swire = odb.dbSWire.create(block.findNet(name), "FIXED")
    for shape in held_shapes:
        if len(shape) == 3:
            odb.dbSBox.create(swire, shape[0], shape[1], shape[2], "NONE")
        else:
            odb.dbSBox.create(swire, *shape, "NONE")
tcl(f"detailed_route -output_drc {eco_dir}/route_drc.rpt -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
print(f"eco_route: router violations {violations}")

if violations:
    # The held nets in each violation, and those within 3 um of it that have
    # no wire above Metal3, make room in the next round
    blocking = set()
    boxes = []
    with open(f"{eco_dir}/route_drc.rpt") as report:
        for line in report:
            text = line.strip()
            if text.startswith("srcs:"):
                blocking |= {source[4:] for source in text.split()[1:] if source.startswith("net:")} - routed
            elif text.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", text)[:4]]
                boxes.append([int(value * dbu) for value in numbers])
    print(f"eco_route: held nets in violations: {' '.join(sorted(blocking))}")
    reach = int(3.0 * dbu)
    for net in block.getNets():
        name = net.getName()
        if name in blocking or name not in levels or levels[name] > 3:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if any(box.xMin() <= x2 + reach and box.xMax() >= x1 - reach and
                       box.yMin() <= y2 + reach and box.yMax() >= y1 - reach for x1, y1, x2, y2 in boxes):
                    blocking.add(name)
                    break
            if name in blocking:
                break
    movable = sorted(name for name in blocking if levels.get(name, 99) <= 3)
    if not movable:
        # Last resort: a net with wires above Metal3 is routed again below
        # Metal4, and those masks change
        movable = sorted(name for name in blocking if name in levels)
    print(f"eco_route: released next: {' '.join(movable)}")
    if movable and round_number < max_rounds:
        with open(released_path, "w") as handle:
            handle.write("\n".join(released + movable) + "\n")
        sys.stdout.flush()
        os.environ["ECO_ROUND"] = str(round_number + 1)
        os.execvp("openroad", ["openroad", "-python", "-no_init", "-threads", str(threads), "flow/eco_route.py"])

# ------------------------------------------------------------------------------
#  Wiring check
# ------------------------------------------------------------------------------

errors = []
if violations:
    errors.append(f"{violations} router violations")
for name in sorted(routed):
    net = block.findNet(name)
    if len(list(net.getITerms())) < 2:
        continue
    wire = net.getWire()
    if wire is None:
        errors.append(f"{name} is not routed")
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            layer = shape.getTechLayer()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getTopLayer()
            if layer is not None and layer.getRoutingLevel() > 3:
                errors.append(f"{name} has a shape on {layer.getName()}")
            if not inside(shape.getBox()):
                errors.append(f"{name} leaves the patch region")
    print(f"eco_route: {name:32s} {wire.getLength() / dbu:9.1f} um")

tcl(f"write_def {eco_dir}/routed.def")
with open(f"{eco_dir}/nets_routed.txt", "w") as plan:
    plan.write(open(f"{eco_dir}/nets.txt").read())
    for name in released:
        plan.write(f"whole {name}\n")
if errors:
    for error in sorted(set(errors)):
        print(f"eco_route: error: {error}")
    sys.exit(1)
