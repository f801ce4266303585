#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_ratio.py  Idle and short-only power against full load
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FIELDS = {"stage", "parasitics", "activity", "annotated_pins", "missing_pins", "macros", "total_w", "macro_w",
          "stdcell_w", "run", "simulated_ns", "period_ns"}
NUMBERS = {"annotated_pins", "missing_pins", "macros", "total_w", "macro_w", "stdcell_w", "simulated_ns", "period_ns"}
MIN_ANNOTATED_PCT = 95.0
MAX_CYCLES = 50000


class CheckError(Exception):
    pass


def read_report(path):
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if key not in FIELDS or not value.strip():
            raise CheckError(f"{path}:{number}: unreadable line {line!r}")
        values[key] = value.strip()
    missing = FIELDS - values.keys()
    if missing:
        raise CheckError(f"{path}: missing {', '.join(sorted(missing))}")
    try:
        for key in NUMBERS:
            values[key] = float(values[key])
    except ValueError:
        raise CheckError(f"{path}: {key} is not a number: {values[key]!r}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Compare standard-cell power at idle and with short-only "
                                                 "sweeps against full load.")
    folder = ROOT / "build" / "checks" / "power"
    parser.add_argument("--full", default=str(folder / "workload.power"))
    parser.add_argument("--short", default=str(folder / "short_only.power"))
    parser.add_argument("--idle", default=str(folder / "idle.power"))
    parser.add_argument("--idle-limit", type=float, default=15.0, help="percent of full load")
    parser.add_argument("--short-limit", type=float, default=40.0, help="percent of full load")
    args = parser.parse_args()

    try:
        reports = {name: read_report(path) for name, path in
                   (("full", args.full), ("short", args.short), ("idle", args.idle))}
        for key in ("stage", "parasitics", "macros"):
            if len({report[key] for report in reports.values()}) != 1:
                raise CheckError(f"the three runs differ in {key}: "
                                 + ", ".join(f"{name} {report[key]}" for name, report in reports.items()))
        if reports["full"]["stdcell_w"] <= 0:
            raise CheckError("full load has no standard-cell power")
    except (CheckError, OSError) as error:
        print(f"power_ratio: cannot run: {error}", file=sys.stderr)
        return 2

    full = reports["full"]["stdcell_w"]
    print(f"{'Workload':10s} {'Run':12s} {'Cells mW':>9s} {'Macros mW':>10s} {'Total mW':>9s} "
          f"{'Of full %':>9s} {'Limit %':>8s} {'Cycles':>7s} {'Annotated %':>12s}")
    failures = []
    for name, limit in (("full", None), ("short", args.short_limit), ("idle", args.idle_limit)):
        report = reports[name]
        share = 100.0 * report["stdcell_w"] / full
        cycles = report["simulated_ns"] / report["period_ns"]
        pins = report["annotated_pins"] + report["missing_pins"]
        annotated = 100.0 * report["annotated_pins"] / pins if pins else 0.0
        print(f"{name:10s} {report['run']:12s} {report['stdcell_w'] * 1e3:9.3f} {report['macro_w'] * 1e3:10.3f} "
              f"{report['total_w'] * 1e3:9.3f} {share:9.1f} {'-' if limit is None else f'{limit:.0f}':>8s} "
              f"{cycles:7.0f} {annotated:12.1f}")
        if limit is not None and share > limit:
            failures.append(f"{name} is {share:.1f}% of full load, limit {limit:.0f}%")
        if cycles >= MAX_CYCLES:
            failures.append(f"{name} ran {cycles:.0f} cycles, limit {MAX_CYCLES}")
        if annotated < MIN_ANNOTATED_PCT:
            failures.append(f"{name} has activity on {annotated:.1f}% of pins, at least {MIN_ANNOTATED_PCT:.0f}% needed")

    report = reports["full"]
    print(f"\nStage {report['stage']}, parasitics {report['parasitics']}, {report['macros']:.0f} macros left out.")
    print("Cells and SRAMs are at the typical corner. The SRAM model has a typical view only, "
          "so the macro figures are estimates.")
    print("Activity is averaged over each whole run, reset and set-up included.")
    if failures:
        for failure in failures:
            print(f"    {failure}")
        print(f"\npower_ratio: FAIL: {len(failures)} of the targets missed")
        return 1
    print(f"\npower_ratio: PASS: short-only {100 * reports['short']['stdcell_w'] / full:.1f}%, "
          f"idle {100 * reports['idle']['stdcell_w'] / full:.1f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
