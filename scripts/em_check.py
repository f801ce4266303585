#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# em_check.py  DC electromigration of the supply grid
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
EPSILON_UM = 0.0005
VIA_REACH_UM = 5.0


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def read_lef_limits(path):
    layers = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None, "width": None}
            elif current and words[0] == "END" and words[1:2] == [current["name"]]:
                layers.append(current)
                current = None
            elif current and words[0] == "TYPE":
                current["type"] = words[1]
            elif current and words[0] == "WIDTH" and len(words) == 3 and current["width"] is None:
                current["width"] = float(words[1])
            elif current and words[0] == "DCCURRENTDENSITY":
                if words[1:2] != ["AVERAGE"] or len(words) < 4 or words[3] != ";":
                    raise CheckError(f"{path}:{number}: DCCURRENTDENSITY form not handled: {line.strip()}")
                current["limit"] = float(words[2])
    metals = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    limits = {layer["name"]: layer["limit"] for layer in metals if layer["limit"] is not None}
    widths = {layer["name"]: layer["width"] for layer in metals if layer["type"] == "ROUTING"}
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY found")
    cut_between = {}
    for below, cut, above in zip(metals, metals[1:], metals[2:]):
        if below["type"] == "ROUTING" and cut["type"] == "CUT" and above["type"] == "ROUTING":
            cut_between[(below["name"], above["name"])] = cut["name"]
    return limits, widths, cut_between


# -----------------------------------------------------------------------------
# Supply shapes
# -----------------------------------------------------------------------------

class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, key, box, payload):
        for bucket_x in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for bucket_y in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                self.buckets[(key, bucket_x, bucket_y)].append((box, payload))

    def covering(self, key, points):
        x, y = points[0]
        found = []
        for box, payload in self.buckets.get((key, int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            if all(box[0] - EPSILON_UM <= px <= box[2] + EPSILON_UM and box[1] - EPSILON_UM <= py <= box[3] + EPSILON_UM
                   for px, py in points):
                found.append((box, payload))
        return found


    def nearest(self, key, points, reach):
        best = None
        for x, y in points:
            for bucket_x in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
                for bucket_y in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                    for box, payload in self.buckets.get((key, bucket_x, bucket_y), []):
                        distance = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, payload)
        return best[1] if best else None


def read_shapes(path):
    wires = Index()
    cell_pins = Index()
    vias = Index()
    nets = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in ("wire", "pin", "cellpin", "via"):
                raise CheckError(f"{path}:{number}: unreadable shape line: {line.strip()}")
            kind, net, layer = fields[:3]
            try:
                box = tuple(float(value) for value in fields[3:7])
                cuts = int(fields[7])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable shape line: {line.strip()}")
            nets.add(net)
            if kind == "via":
                vias.add((net, layer), box, {"box": box, "cuts": cuts, "rows": 0})
            elif kind == "cellpin":
                cell_pins.add((net, layer), box, None)
            else:
                wires.add((net, layer), box, None)
    if not nets:
        raise CheckError(f"{path}: no supply shape")
    return wires, cell_pins, vias, nets


def dump_shapes(database, folder):
    shapes = Path(folder) / "shapes.tsv"
    script = Path(__file__).with_name("em_shapes.tcl")
    environment = dict(os.environ, EM_DB=str(database), EM_SHAPES=str(shapes))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            env=environment, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not shapes.exists():
        raise CheckError(f"openroad could not dump the supply shapes:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return shapes


# -----------------------------------------------------------------------------
# Currents
# -----------------------------------------------------------------------------

def read_currents(path):
    net = re.sub(r"\.current\.csv$", "", Path(path).name)
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise CheckError(f"{path}: header is not the solver's segment format: {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: expected 7 fields, found {len(row)}")
            try:
                first = (float(row[1]), float(row[2]))
                second = (float(row[4]), float(row[5]))
                amperes = float(row[6])
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable number in {','.join(row)}")
            rows.append((number, row[0].strip(), first, row[3].strip(), second, abs(amperes)))
    if not rows:
        raise CheckError(f"{path}: no segment")
    return net, rows


def judge(path, net, rows, limits, widths, cut_between, wires, cell_pins, vias):
    results = []
    via_rows = []
    links = 0
    for number, layer, first, other_layer, second, amperes in rows:
        where = f"{path}:{number}"
        if layer == other_layer:
            if layer not in limits:
                raise CheckError(f"{where}: layer {layer} has no current limit")
            # The solver may join two nodes of one strap off its axis, so the width is
            # taken across the segment's main direction.
            boxes = wires.covering((net, layer), [first, second])
            run_x = abs(first[0] - second[0])
            run_y = abs(first[1] - second[1])
            if boxes:
                if run_x > run_y + EPSILON_UM:
                    width = min(box[3] - box[1] for box, _ in boxes)
                elif run_y > run_x + EPSILON_UM:
                    width = min(box[2] - box[0] for box, _ in boxes)
                else:
                    width = min(min(box[2] - box[0], box[3] - box[1]) for box, _ in boxes)
                limit_ma = limits[layer] * width
                results.append((amperes * 1e3 / limit_ma, layer, amperes, limit_ma,
                                f"{first}-{second}, {width:.3f} um wide"))
                continue

            # The solver links rail nodes through a cell's own pin shapes, whose width
            # the grid does not give, so those links are held to the layer's minimum width.
            on_pins = [cell_pins.covering((net, layer), [point]) for point in (first, second)]
            on_grid = [wires.covering((net, layer), [point]) for point in (first, second)]
            if not (any(on_pins) and all(pin or grid for pin, grid in zip(on_pins, on_grid))):
                raise CheckError(f"{where}: no {net} shape on {layer} under the segment {first} {second}")
            links += 1
            limit_ma = limits[layer] * widths[layer]
            results.append((amperes * 1e3 / limit_ma, layer, amperes, limit_ma, f"{first}-{second}, cell pin link"))
        else:
            cut = cut_between.get((layer, other_layer)) or cut_between.get((other_layer, layer))
            if cut is None:
                raise CheckError(f"{where}: {layer} and {other_layer} are not adjacent metals")
            if cut not in limits:
                raise CheckError(f"{where}: layer {cut} has no current limit")
            # The solver joins the nearest nodes of the two layers, which may lie beside the via
            via = vias.nearest((net, cut), [first, second], VIA_REACH_UM)
            if via is None:
                raise CheckError(f"{where}: no {net} via on {cut} near {first} or {second}")
            via["rows"] += 1
            via_rows.append((via, cut, amperes, first))

    # A via array that the solver splits into several nodes is shared out evenly among them
    for via, cut, amperes, point in via_rows:
        share = via["cuts"] / via["rows"]
        limit_ma = limits[cut] * share
        results.append((amperes * 1e3 / limit_ma, cut, amperes, limit_ma,
                        f"{point}, {via['cuts']} cuts over {via['rows']} nodes"))
    return results, links


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the solver's supply currents to the technology LEF's "
                                                 "DCCURRENTDENSITY limits.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files from the IR-drop analysis")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database the currents were computed on")
    source.add_argument("--shapes", help="supply shapes already dumped by em_shapes.tcl")
    parser.add_argument("--lef", default=os.path.expandvars(
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
    parser.add_argument("--show", type=int, default=10, help="worst segments listed")
    args = parser.parse_args()

    try:
        limits, widths, cut_between = read_lef_limits(args.lef)
        with tempfile.TemporaryDirectory() as folder:
            shapes = args.shapes or dump_shapes(args.odb, folder)
            wires, cell_pins, vias, nets = read_shapes(shapes)
        results = {}
        links = 0
        for path in args.currents:
            net, rows = read_currents(path)
            if net not in nets:
                raise CheckError(f"{path}: net {net} has no supply shape in the database")
            results[net], count = judge(path, net, rows, limits, widths, cut_between, wires, cell_pins, vias)
            links += count
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"em_check: cannot run: {error}", file=sys.stderr)
        return 2

    print(f"{'Net':8s} {'Layer':10s} {'Segments':>9s} {'Worst mA':>10s} {'Limit mA':>10s} {'Use %':>7s} {'Over':>6s}")
    over = []
    for net, entries in results.items():
        by_layer = defaultdict(list)
        for entry in entries:
            by_layer[entry[1]].append(entry)
        for layer in sorted(by_layer, key=lambda name: list(limits).index(name)):
            worst = max(by_layer[layer])
            count = sum(1 for entry in by_layer[layer] if entry[0] > 1.0)
            print(f"{net:8s} {layer:10s} {len(by_layer[layer]):9d} {worst[2] * 1e3:10.4f} {worst[3]:10.4f} "
                  f"{worst[0] * 100:7.1f} {count:6d}")
        over.extend((net, entry) for entry in entries if entry[0] > 1.0)

    print(f"\nCell pin links held to the minimum width: {links}")
    if over:
        print("\nWorst segments over the limit")
        for net, entry in sorted(over, key=lambda item: -item[1][0])[:args.show]:
            print(f"    {net} {entry[1]} {entry[2] * 1e3:.4f} mA, limit {entry[3]:.4f} mA at {entry[4]}")
        print(f"\nem_check: FAIL: {len(over)} segments over the DC current limit")
        return 1
    print(f"\nem_check: PASS: {sum(len(entries) for entries in results.values())} segments within the DC current limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
