# ==============================================================================
#  check_floorplan.py      placed database against floorplan and scan targets
# ==============================================================================

# Run in OpenROAD's Python:
#   openroad -python -no_init scripts/check_floorplan.py --db DB --settings flow/settings.tcl

import argparse
import fnmatch
import math
import os

import openroad

BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")

# ------------------------------------------------------------------------------
#  Settings and geometry functions
# ------------------------------------------------------------------------------


class Settings:
    def __init__(self, design, path):
        self.design = design
        design.evalTclString(f"source {path}")

    def value(self, name):
        return self.design.evalTclString(f"set {name}")

    def number(self, name):
        return float(self.value(name))

    def items(self, expression):
        text = self.design.evalTclString(f"join {expression} \\n")
        return [item for item in text.split("\n") if item]


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def snap(value, step, upwards):
    count = value / step
    count = math.ceil(count - 1e-9) if upwards else math.floor(count + 1e-9)
    return round(count * step, 3)

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------


class Checker:
    def __init__(self, design, settings):
        self.design = design
        self.settings = settings
        self.block = openroad.get_db_block()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.failures = []

        width = settings.number("die_width")
        height = settings.number("die_height")
        self.arm_width = width - settings.number("notch_width")
        self.arm_height = height - settings.number("notch_height")
        self.width, self.height = width, height
        self.notch = tuple(round(v * self.dbu) for v in (self.arm_width, self.arm_height, width, height))
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.rows = list(self.block.getRows())

    def fail(self, check, message):
        self.failures.append(f"{check}: {message}")
        print(f"  FAIL {check}: {message}")

    def run(self, name, function):
        print(f"{name}")
        before = len(self.failures)
        try:
            function()
        except Exception as error:  # a check that can't run fails
            self.fail(name, f"could not run ({error})")
        if len(self.failures) == before:
            print(f"  pass")

    # Outline ---------------------------------------------------------------

    def outline(self):
        die = [(p.getX(), p.getY()) for p in self.block.getDieAreaPolygon().getPoints()]
        die = sorted(set(die))
        expected = sorted({(round(x * self.dbu), round(y * self.dbu)) for x, y in [
            (0, 0), (self.width, 0), (self.width, self.arm_height), (self.arm_width, self.arm_height),
            (self.arm_width, self.height), (0, self.height)]})
        if die != expected:
            self.fail("outline", f"die vertices {die} differ from the settings {expected}")

        site = self.rows[0].getSite()
        site_width = site.getWidth() / self.dbu
        site_height = site.getHeight() / self.dbu
        margin = self.settings.number("core_margin")
        x0, y0 = snap(margin, site_width, True), snap(margin, site_height, True)
        x1, y1 = snap(self.width - margin, site_width, False), snap(self.height - margin, site_height, False)
        xa, ya = snap(self.arm_width - margin, site_width, False), snap(self.arm_height - margin, site_height, False)
        expected_core = (x1 - x0) * (ya - y0) + (xa - x0) * (y1 - ya)
        core_points = [(p.getX() / self.dbu, p.getY() / self.dbu)
                       for p in self.block.getCoreAreaPolygon().getPoints()]
        self.core_area = polygon_area(core_points)
        if abs(self.core_area - expected_core) > 1.0:
            self.fail("outline", f"core area {self.core_area:.0f} um2, the settings give {expected_core:.0f} um2")

    # Utilization -----------------------------------------------------------

    def utilization(self):
        cells = 0.0
        macros = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area = master.getWidth() * master.getHeight() / self.dbu ** 2
            if master.isBlock():
                macros += area
            elif master.isCore():
                cells += area
        value = (cells + macros) / self.core_area
        limit = self.settings.number("utilization_limit")
        print(f"  cells {cells:.0f} um2, macros {macros:.0f} um2, L-shaped core {self.core_area:.0f} um2, "
              f"utilization {value:.1%} (limit {limit:.0%})")
        if value > limit:
            self.fail("utilization", f"{value:.1%} over the L-shaped core, limit {limit:.0%}")

    # Keep-outs -------------------------------------------------------------

    def keep_outs(self):
        for inst in self.block.getInsts():
            if overlaps(box_of(inst.getBBox()), self.notch):
                self.fail("notch", f"instance {inst.getName()} lies in the notch")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if overlaps(box_of(shape), self.notch):
                        self.fail("notch", f"{net.getName()} shape on {shape.getTechLayer().getName()} in the notch")
                        break
            wire = net.getWire()
            if wire is not None:
                box = wire.getBBox()
                if box is not None and overlaps(box_of(box), self.notch):
                    self.fail("notch", f"wire of net {net.getName()} in the notch")

        halo = round(self.settings.number("macro_halo") * self.dbu)
        zones = [(m, (m.getBBox().xMin() - halo, m.getBBox().yMin() - halo,
                      m.getBBox().xMax() + halo, m.getBBox().yMax() + halo)) for m in self.macros]
        intruders = {}
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                continue
            box = box_of(inst.getBBox())
            for macro, zone in zones:
                if overlaps(box, zone):
                    intruders.setdefault(macro.getName(), []).append(inst.getName())
        for macro, names in intruders.items():
            self.fail("halo", f"{len(names)} cells within the halo of {macro}, first {names[0]}")

        channel = round(self.settings.number("macro_channel") * self.dbu)
        for index, first in enumerate(self.macros):
            for second in self.macros[index + 1:]:
                a, b = box_of(first.getBBox()), box_of(second.getBBox())
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                if gap < channel:
                    self.fail("channel", f"{first.getName()} and {second.getName()} are "
                                         f"{gap / self.dbu:.2f} um apart")

    # Macros ----------------------------------------------------------------

    def macro_placement(self):
        row_x0 = min(row.getBBox().xMin() for row in self.rows)
        row_y0 = min(row.getBBox().yMin() for row in self.rows)
        site = self.rows[0].getSite()
        edges = {
            "left": row_x0,
            "right": max(row.getBBox().xMax() for row in self.rows),
            "bottom": row_y0,
            "top": max(row.getBBox().yMax() for row in self.rows),
            "notch": max(row.getBBox().yMax() for row in self.rows
                         if row.getBBox().xMax() > self.arm_width * self.dbu),
        }
        grid = round(self.block.getTech().getManufacturingGrid())

        for role in self.settings.items("[dict keys $macro_roles]"):
            rule = self.settings.items(f"[dict get $macro_roles {role}]")
            master, pattern, side_x, side_y, orient = rule[:5]
            inset = round(float(rule[5]) * self.dbu) if len(rule) > 5 else 0
            found = [m for m in self.macros
                     if m.getMaster().getName() == master and fnmatch.fnmatchcase(m.getName(), pattern)]
            if len(found) != 1:
                self.fail("macros", f"{role} RAM: {len(found)} instances of {master} match {pattern}")
                continue
            macro = found[0]
            box = box_of(macro.getBBox())
            if macro.getOrient() != orient:
                self.fail("macros", f"{role} RAM orientation {macro.getOrient()}, expected {orient}")
            if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                self.fail("macros", f"{role} RAM is {macro.getPlacementStatus()}, not fixed")
            if (box[0] - row_x0) % site.getWidth() or (box[1] - row_y0) % site.getHeight():
                self.fail("macros", f"{role} RAM at {box[0]}, {box[1]} is off the placement grid")
            if grid and (box[0] % grid or box[1] % grid):
                self.fail("macros", f"{role} RAM is off the manufacturing grid")
            distance_x = box[0] - edges["left"] if side_x == "left" else edges["right"] - box[2]
            distance_y = box[1] - edges["bottom"] if side_y == "bottom" else edges[side_y] - box[3]
            if not 0 <= distance_x < site.getWidth():
                self.fail("macros", f"{role} RAM is {distance_x / self.dbu:.2f} um from the {side_x} edge")
            if not inset <= distance_y < inset + site.getHeight():
                self.fail("macros", f"{role} RAM is {distance_y / self.dbu:.2f} um from the {side_y} edge, "
                                    f"not {inset / self.dbu:.2f}")
            print(f"  {role:<12} {macro.getName():<36} {macro.getOrient():<3} "
                  f"({box[0] / self.dbu:.2f}, {box[1] / self.dbu:.2f})")

        for index, first in enumerate(self.macros):
            for second in self.macros[index + 1:]:
                if overlaps(box_of(first.getBBox()), box_of(second.getBBox())):
                    self.fail("macros", f"{first.getName()} overlaps {second.getName()}")

    # Pins ------------------------------------------------------------------

    def pins(self):
        def names(expression):
            patterns = self.settings.items(expression)
            return [bterm for bterm in self.block.getBTerms()
                    if any(fnmatch.fnmatchcase(bterm.getName(), p) for p in patterns)]

        left = names("[concat $clock_pin $left_pins_above $left_pins_below]")
        bottom = names("$bottom_pins")
        left_layer = self.settings.value("pin_layer_left")
        bottom_layer = self.settings.value("pin_layer_bottom")
        statistics = min((m for m in self.macros if m.getBBox().yMin() == min(r.getBBox().yMin() for r in self.rows)),
                         key=lambda m: m.getBBox().xMin())
        short = max((m for m in self.macros if m.getBBox().yMin() == statistics.getBBox().yMin()),
                    key=lambda m: m.getBBox().xMin())
        halo = round(self.settings.number("macro_halo") * self.dbu)
        gap = (statistics.getBBox().xMax() + halo, short.getBBox().xMin() - halo)

        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        if box.getTechLayer().getName() != "TopMetal1":
                            self.fail("pins", f"supply pin {bterm.getName()} on {box.getTechLayer().getName()}")
                continue
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
            if not boxes:
                self.fail("pins", f"port {bterm.getName()} has no pin")
                continue
            for box in boxes:
                layer = box.getTechLayer().getName()
                if bterm in left:
                    if box.xMin() != 0 or layer != left_layer:
                        self.fail("pins", f"{bterm.getName()} is not on the left edge on {left_layer}")
                elif bterm in bottom:
                    if box.yMin() != 0 or layer != bottom_layer:
                        self.fail("pins", f"{bterm.getName()} is not on the bottom edge on {bottom_layer}")
                    elif not (gap[0] <= box.xMin() and box.xMax() <= gap[1]):
                        self.fail("pins", f"{bterm.getName()} is not between the bottom RAMs")
                else:
                    self.fail("pins", f"{bterm.getName()} has no edge in the settings")

        clock = self.block.findBTerm(self.settings.value("clock_pin"))
        box = clock.getBBox()
        middle = (box.yMin() + box.yMax()) / 2 / self.dbu
        if abs(middle - self.height / 2) > 1.0:
            self.fail("pins", f"clock pin at y = {middle:.2f} um, the middle of the left edge is {self.height / 2:.2f}")

    # Layers ----------------------------------------------------------------

    def layers(self):
        low, high = self.settings.value("signal_layers").split("-")
        tech = self.block.getTech()
        if self.block.getMinRoutingLayer() != tech.findLayer(low).getRoutingLevel() or \
                self.block.getMaxRoutingLayer() != tech.findLayer(high).getRoutingLevel():
            self.fail("layers", f"routing layers are levels {self.block.getMinRoutingLayer()} to "
                                f"{self.block.getMaxRoutingLayer()}, not {low} to {high}")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        names = [box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()]
                    else:
                        names = [shape.getTechLayer().getName()]
                    if {"TopMetal2", "TopVia2"} & set(names):
                        self.fail("layers", f"{net.getName()} uses TopMetal2")
                        break

    # Scan ------------------------------------------------------------------

    def scan(self):
        scan_flop = self.settings.value("scan_flop")
        clock_gate = self.settings.value("clock_gate_cell")
        flops = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isSequential() or master.isBlock() or master.getName() == clock_gate:
                continue
            if master.getName() != scan_flop:
                self.fail("scan", f"{inst.getName()} is {master.getName()}, not {scan_flop}")
            flops.append(inst)

        def followers(net, seen=None):
            """Scan inputs and ports that a net reaches through buffers and inverters."""
            found = []
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if name == scan_flop and iterm.getMTerm().getName() == "SCD":
                    found.append(inst)
                elif name.startswith(BUFFER_PREFIXES):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            found += followers(output.getNet())
            found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            return found

        count = int(self.settings.value("scan_chains"))
        scan_in = self.settings.value("scan_in_port")
        scan_out = self.settings.value("scan_out_port")
        visited = set()
        lengths = []
        for chain in range(count):
            bterm = self.block.findBTerm(f"{scan_in}[{chain}]")
            net = bterm.getNet() if bterm else None
            length = 0
            end = None
            while net is not None and length <= len(flops):
                reached = followers(net)
                flops_next = [x for x in reached if hasattr(x, "getMaster")]
                ports = [x for x in reached if not hasattr(x, "getMaster")]
                if len(flops_next) == 1:
                    inst = flops_next[0]
                    if inst.getName() in visited:
                        self.fail("scan", f"chain {chain} reaches {inst.getName()} twice")
                        break
                    visited.add(inst.getName())
                    length += 1
                    net = inst.findITerm("Q").getNet()
                    continue
                scan_ports = [p for p in ports if p.getName().startswith(scan_out + "[")]
                if len(scan_ports) == 1 and not flops_next:
                    end = scan_ports[0].getName()
                else:
                    self.fail("scan", f"chain {chain} forks or stops after {length} flip-flops")
                break
            if end != f"{scan_out}[{chain}]":
                self.fail("scan", f"chain {chain} from {scan_in}[{chain}] ends at {end}")
            lengths.append(length)
        print(f"  {len(flops)} scan flip-flops, chain lengths {lengths}")
        if len(visited) != len(flops):
            self.fail("scan", f"chains hold {len(visited)} of {len(flops)} flip-flops")
        if lengths and max(lengths) - min(lengths) > 1:
            self.fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

        enable = self.block.findBTerm(self.settings.value("scan_enable_port"))
        for inst in flops:
            net = inst.findITerm("SCE").getNet()
            inversions = 0
            while net is not None and enable not in list(net.getBTerms()):
                drivers = [i for i in net.getITerms() if i.isOutputSignal()]
                if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(BUFFER_PREFIXES):
                    net = None
                    break
                driver = drivers[0].getInst()
                inversions += driver.getMaster().getName().startswith("sg13g2_inv_")
                net = next((i.getNet() for i in driver.getITerms() if i.isInputSignal()), None)
            if net is None or inversions % 2:
                self.fail("scan", f"{inst.getName()}/SCE is not driven by {enable.getName()}")
                break

    # Supply ----------------------------------------------------------------

    def supply(self):
        unconnected = []
        for inst in self.block.getInsts():
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    net = iterm.getNet()
                    if net is None or net.getSigType() != iterm.getSigType():
                        unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if unconnected:
            self.fail("supply", f"{len(unconnected)} supply pins unconnected, first {unconnected[0]}")
        # Cells are judged on the rails only once they are legal
        legal = self.design.evalTclString("expr {![catch {check_placement}]}") == "1"
        option = "" if legal else "-floorplanning"
        if not legal:
            print("  placement is not legal yet: the grid is checked without the cells")
        for net in ("VDD", "VSS"):
            result = self.design.evalTclString(
                f"if {{[catch {{check_power_grid -net {net} {option}}} message]}} {{set message}} else {{concat ok}}")
            if result.strip() != "ok":
                self.fail("supply", f"check_power_grid -net {net}: {result.strip()}")

# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"read_db {args.db}")
    settings = Settings(design, args.settings)
    checker = Checker(design, settings)

    for name, function in [("outline", checker.outline), ("utilization", checker.utilization),
                           ("keep-outs", checker.keep_outs), ("macros", checker.macro_placement),
                           ("pins", checker.pins), ("layers", checker.layers),
                           ("scan", checker.scan), ("supply", checker.supply)]:
        checker.run(name, function)

    if checker.failures:
        print(f"check_floorplan: FAIL ({len(checker.failures)} findings) on {args.db}", flush=True)
        os._exit(1)
    print(f"check_floorplan: PASS on {args.db}", flush=True)


if __name__ == "__main__":
    main()
