#!/usr/bin/env python3
# ==============================================================================
#  synth_report.py         synthesized cells by unit, class and checks
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from outline import read_modules  # noqa: E402

CLASSES = [
    ("macros", re.compile(r"^RM_IHPSG13")),
    ("flip-flops", re.compile(r"^sg13g2_s?df")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("buffers", re.compile(r"^sg13g2_buf_")),
    ("inverters", re.compile(r"^sg13g2_inv_")),
    ("ties", re.compile(r"^sg13g2_tie")),
    ("logic", re.compile(r"")),
]
GATE_WRAPPER = "bru_clock_gate"


def classify(cell):
    for name, pattern in CLASSES:
        if pattern.match(cell):
            return name
    return "logic"


def walk(modules, module, path, unit, counts, gates, flops):
    for child, instance in modules[module]:
        name = f"{path}.{instance}" if path else instance
        if child in modules:
            walk(modules, child, name, unit or instance, counts, gates, flops)
            continue
        group = classify(child)
        counts.setdefault(unit or "(top level)", {}).setdefault(group, 0)
        counts[unit or "(top level)"][group] += 1
        if group == "clock gates" and not module.startswith(GATE_WRAPPER):
            gates.append(f"{name} ({child}) in module {module}")
        if group == "flip-flops":
            flops.append(name)


def main():
    parser = argparse.ArgumentParser(description="Count synthesized cells by unit and class, and fail on a "
                                                 "clock gate outside its wrapper or on a register that only "
                                                 "assertions read.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="bru")
    parser.add_argument("--checker-registers", required=True,
                        help="registers that only assertions read, one a line (scripts/checker_registers.tcl)")
    args = parser.parse_args()

    modules = read_modules(args.netlist, with_names=True)
    if args.top not in modules:
        sys.exit(f"cell_counts: module {args.top} not in {args.netlist}")
    counts = {}
    gates = []
    flops = []
    walk(modules, args.top, "", None, counts, gates, flops)

    groups = [name for name, _ in CLASSES]
    print(f"{'unit':<16}" + "".join(f"{group:>12}" for group in groups) + f"{'total':>9}{'no buffers':>12}")
    totals = {group: 0 for group in groups}
    for unit in sorted(counts):
        row = counts[unit]
        for group in groups:
            totals[group] += row.get(group, 0)
        total = sum(row.values())
        print(f"{unit:<16}" + "".join(f"{row.get(group, 0):>12}" for group in groups)
              + f"{total:>9}{total - row.get('buffers', 0):>12}")
    total = sum(totals.values())
    print(f"{'all':<16}" + "".join(f"{totals[group]:>12}" for group in groups)
          + f"{total:>9}{total - totals['buffers']:>12}")

    failures = []

    # The RTL instantiates its own clock gates, so synthesis must add none
    for gate in gates:
        failures.append(f"clock gate outside {GATE_WRAPPER}: {gate}")

    # Registers that only assertions read must not survive synthesis
    with open(args.checker_registers) as handle:
        checker = [line.strip() for line in handle if line.strip()]
    for register in checker:
        for flop in flops:
            if flop == register or flop.startswith((register + "[", register + "$")):
                failures.append(f"register {register} is read only by assertions, and {flop} remains")

    for failure in failures:
        print(f"synth_report: {failure}")
    if failures:
        sys.exit(f"synth_report: FAIL, {len(failures)} findings")
    print(f"synth_report: every clock gate lies in {GATE_WRAPPER}, "
          f"and none of {len(checker)} assertion-only registers remains")


if __name__ == "__main__":
    main()
