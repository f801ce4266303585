#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py  Power of each workload by group, for the records
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
# These rest on the SRAMs' typical Liberty view
ESTIMATES = {"Macro", "Total"}


class ReportError(Exception):
    pass


def read_groups(path):
    """Total power in W of each group of a report_power table."""
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in GROUPS:
            continue
        if len(words) < 5:
            raise ReportError(f"{path}:{number}: unreadable group line {line!r}")
        try:
            groups[words[0]] = float(words[4])
        except ValueError:
            raise ReportError(f"{path}:{number}: total is not a number in {line!r}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Print the report_power totals by group of each workload.")
    parser.add_argument("reports", nargs="+", help="NAME.power files, each beside its NAME.power.rpt")
    args = parser.parse_args()

    try:
        runs = {Path(path).stem: read_groups(f"{path}.rpt") for path in args.reports}
    except (ReportError, OSError) as error:
        print(f"power_groups: cannot run: {error}", file=sys.stderr)
        return 2

    print(f"{'Group':16s}" + "".join(f"{name:>13s}" for name in runs) + "  (mW)")
    for group in GROUPS:
        mark = "  estimate" if group in ESTIMATES else ""
        print(f"{group:16s}" + "".join(f"{groups[group] * 1e3:13.3f}" for groups in runs.values()) + mark)
    print("\nCells and SRAMs at the typical corner. SRAM power comes from the macros' typical view, so the "
          "Macro and Total rows are estimates.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
