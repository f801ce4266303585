#!/usr/bin/env python3
# ==============================================================================
#  outline.py              L-shaped outline from a synthesized netlist
# ==============================================================================

import argparse
import math
import re
import sys

# ------------------------------------------------------------------------------
#  Netlist and library readers
# ------------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "parameter", "localparam"}

SCAN_FLOP = "sg13g2_sdfrbpq_1"
FLOP_PATTERN = re.compile(r"^sg13g2_s?df")
BUFFER_PATTERN = re.compile(r"^sg13g2_buf_")


def read_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            found = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)").search(text, match.end())
            if found:
                areas.setdefault(match.group(1), float(found.group(1)))
    return areas


def read_modules(path, with_names=False):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    name_pattern = r"(\\\S+|[A-Za-z_][\w$]*)"
    for body in re.finditer(r"\bmodule\s+" + name_pattern + r"(.*?)\bendmodule\b", text, flags=re.S):
        name = body.group(1).lstrip("\\")
        children = []
        for statement in body.group(2).split(";"):
            found = re.match(r"\s*" + name_pattern + r"\s+" + name_pattern + r"\s*\(", statement)
            if found and found.group(1) not in KEYWORDS:
                child = found.group(1).lstrip("\\")
                children.append((child, found.group(2).lstrip("\\")) if with_names else child)
        modules[name] = children
    return modules


def count_cells(modules, top, totals):
    for child in modules[top]:
        if child in modules:
            count_cells(modules, child, totals)
        else:
            totals[child] = totals.get(child, 0) + 1

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Derive the L-shaped outline from a synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bru")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--margin", type=float, default=15.0)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"outline: module {args.top} not in {args.netlist}")
    totals = {}
    count_cells(modules, args.top, totals)

    missing = sorted(name for name in totals if name not in areas)
    if missing:
        sys.exit("outline: no area for " + ", ".join(missing))

    groups = {"flip-flops": [0, 0.0], "buffers": [0, 0.0], "logic": [0, 0.0], "macros": [0, 0.0]}
    for name, count in totals.items():
        if name.startswith("RM_IHPSG13"):
            group, area = "macros", areas[name]
        elif FLOP_PATTERN.match(name):
            group, area = "flip-flops", areas[SCAN_FLOP]
        elif BUFFER_PATTERN.match(name):
            group, area = "buffers", areas[name]
        else:
            group, area = "logic", areas[name]
        groups[group][0] += count
        groups[group][1] += count * area

    # Synthesis buffers are removed before placement, so they are left out.
    placed = groups["flip-flops"][1] + groups["logic"][1] + groups["macros"][1]
    core = placed / args.utilization
    margin = args.margin
    height = (5 * margin + math.sqrt(25 * margin ** 2 - 4 * 1.23 * (4 * margin ** 2 - core))) / (2 * 1.23)
    chosen = math.ceil(height)

    print(f"{'group':<12} {'cells':>8} {'area um2':>12}")
    for group, (count, area) in groups.items():
        print(f"{group:<12} {count:>8} {area:>12.0f}")
    print(f"{'counted':<12} {'':>8} {placed:>12.0f}   flip-flops as {SCAN_FLOP}, buffers left out")
    print(f"{'core':<12} {'':>8} {core:>12.0f}   at {args.utilization:.0%}")
    print(f"H = {height:.2f} um, chosen {chosen} um")
    print(f"die {1.5 * chosen:.2f} x {chosen:.2f} um, notch {0.6 * chosen:.2f} x {0.45 * chosen:.2f} um, margin {margin:g} um")


if __name__ == "__main__":
    main()
