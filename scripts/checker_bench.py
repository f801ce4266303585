#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# checker_bench.py  Bench runs with the bound white-box checkers
# -----------------------------------------------------------------------------
"""Builds tb/bru_tb.sv with the checkers of tb/checkers and runs every bench run.

The checkers reach inside the design, which the sign-off bench may not do, so
they are built here and never listed in design.json. --design names the
level's design description, whose bench defines give the DUT and the case
folder (design_bru_l3.json for bru_l3, design_bru_l4.json for bru_l4,
design.json by default). A run passes when it prints BENCH PASS and CHECK
SUMMARY 0 failures, with no BENCH FAIL or CHECK FAIL line and no simulator
error. --replace swaps one RTL file for a copy of
the same name, for the bad inputs of tests/test_checkers.py.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DESIGN = ROOT / "design.json"

CHECKERS = [
    "tb/checkers/bru_check_pkg.sv",
    "tb/checkers/bru_sweep_check.sv",
    "tb/checkers/bru_sram_check.sv",
    "tb/checkers/bru_schedule_check.sv",
    "tb/checkers/bru_delay_check.sv",
    "tb/checkers/bru_operand_check.sv",
    "tb/checkers/bru_pin_check.sv",
    "tb/checkers/bru_checks.sv",
]
CLOCK_GATES = "scripts/sg13g2_clock_gates.v"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

BUILD_TIMEOUT = 900
RUN_TIMEOUT = 120

CHECK_FAIL = re.compile(r"^CHECK FAIL (\S+) at ")
SUMMARY = re.compile(r"^CHECK SUMMARY (\d+) failures$")


class BenchError(Exception):
    pass


@dataclass
class RunResult:
    name: str
    returncode: int
    lines: list
    checks: set = field(default_factory=set)
    bench_failures: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    summary: int = -1
    bench_pass: bool = False

    @property
    def finished(self):
        return self.summary >= 0 and (self.bench_pass or bool(self.bench_failures))

    @property
    def passed(self):
        return (self.returncode == 0 and self.finished and self.bench_pass and not self.bench_failures
                and not self.checks and not self.errors and self.summary == 0)


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def design(description=DESIGN):
    return json.loads((ROOT / description).read_text())


def defines(spec):
    values = spec["bench"].get("defines") or {}
    if not isinstance(values, dict):
        raise BenchError(f"bench defines must map names to values, found {values!r}")
    return [f"-D{name}={value}" for name, value in values.items()]


def sram_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise BenchError("PDK_ROOT is not set")
    folder = Path(pdk) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{macro}.v" for macro in MACROS]


def sources(replacements=(), description=DESIGN):
    spec = design(description)
    swaps = {Path(path).name: Path(path).resolve() for path in replacements}
    rtl = [ROOT / path for path in spec["files"]]
    unused = set(swaps) - {path.name for path in rtl}
    if unused:
        raise BenchError(f"replacement names no RTL file: {sorted(unused)}")
    rtl = [swaps.get(path.name, path) for path in rtl]
    files = sram_models() + [ROOT / CLOCK_GATES] + rtl + [ROOT / path for path in CHECKERS]
    files += [ROOT / path for path in spec["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise BenchError(f"missing files: {missing}")
    return files


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------

def build(work, replacements=(), jobs=4, description=DESIGN):
    if not shutil.which("verilator"):
        raise BenchError("verilator is not on the PATH")
    spec = design(description)
    files = sources(replacements, description)
    work = Path(work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *defines(spec),
               "--top-module", spec["bench"]["top"], "--Mdir", str(work), "-o", "bench"]
    command += [str(path) for path in files]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise BenchError(f"verilator build timed out after {BUILD_TIMEOUT} s") from None
    (work / "build.log").write_text(result.stdout + result.stderr)
    binary = work / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise BenchError(f"verilator build failed, see {work / 'build.log'}:\n{result.stderr[-3000:]}")
    return binary


def run(binary, plusargs, period_ns):
    arguments = plusargs.split() + [f"+period_ns={period_ns}"]
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    try:
        result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT)
        returncode, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired as timeout:
        returncode, output = -1, (timeout.stdout or b"").decode(errors="replace") + f"\ntime-out after {RUN_TIMEOUT} s"
    outcome = RunResult(name, returncode, output.splitlines())
    for line in outcome.lines:
        matched = CHECK_FAIL.match(line)
        if matched:
            outcome.checks.add(matched.group(1))
        elif line.startswith("BENCH FAIL"):
            outcome.bench_failures.append(line)
        elif line == "BENCH PASS":
            outcome.bench_pass = True
        elif line.startswith("%Error") or "Assertion failed" in line or line.startswith("time-out"):
            outcome.errors.append(line)
        elif SUMMARY.match(line):
            outcome.summary = int(SUMMARY.match(line).group(1))
    return outcome


def run_all(binary, description=DESIGN):
    spec = design(description)
    period = spec["clocks"][0]["period_ns"]
    return [run(binary, plusargs, period) for plusargs in spec["bench"]["plusargs"]]


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", type=Path, default=DESIGN, help="design description of the level")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checkers")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="RTL copy that takes the place of the file of its name")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        binary = build(args.work, args.replace, args.jobs, args.design)
    except (BenchError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"checker bench: {error}")
        return 1
    built = time.monotonic()

    results = run_all(binary, args.design)
    failed = 0
    for outcome in results:
        if outcome.passed:
            print(f"PASS  {outcome.name}")
            continue
        failed += 1
        reasons = sorted(outcome.checks) + outcome.bench_failures[:3] + outcome.errors[:3]
        if not outcome.finished:
            reasons.append("run did not reach its end line")
        if outcome.returncode != 0:
            reasons.append(f"exit code {outcome.returncode}")
        print(f"FAIL  {outcome.name}: {'; '.join(reasons)}")
        for line in outcome.lines:
            if line.startswith("CHECK FAIL"):
                print(f"      {line}")
    print(f"checker bench: {len(results) - failed} of {len(results)} runs passed, "
          f"build {built - start:.1f} s, runs {time.monotonic() - built:.1f} s")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
