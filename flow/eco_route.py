# ==============================================================================
#  eco_route.py            routes the patch's nets below Metal4
# ==============================================================================

# Runs in openroad -python on the joined DEF. Every other net near the patch
# becomes a special net whose wires are fixed shapes, so the router can move
# nothing but the patch's nets. The scratch DEF gives only their wiring.

import os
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
dbu = block.getDbUnitsPerMicron()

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
routed = set(whole) | set(branches)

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


def wire_to_shapes(net):
    """Turns a net's wire into fixed special shapes of the same net."""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "FIXED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = via_origin(shape)
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            count += 1
    odb.dbWire.destroy(wire)
    return count


held = converted = shapes = 0
for net in block.getNets():
    name = net.getName()
    if name in routed or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        box = wire.getBBox()
        near = box is not None and overlaps(box)
        if near:
            shapes += wire_to_shapes(net)
            converted += 1
        else:
            # Far wires leave the scratch database, which gives only the
            # patch's wiring
            odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held, {converted} near the patch as {shapes} fixed shapes")

# A branch keeps its old wire as fixed shapes of its own and routes only from
# its nearest old pin to the new ones
for name, keys in branches.items():
    net = block.findNet(name)
    if net.getWire() is not None:
        wire_to_shapes(net)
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
tcl(f"detailed_route -bottom_routing_layer {bottom_layer} -top_routing_layer {top_layer} "
    f"-output_drc {eco_dir}/route_drc.rpt -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
print(f"eco_route: router violations {violations}")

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
if errors:
    for error in sorted(set(errors)):
        print(f"eco_route: error: {error}")
    sys.exit(1)
