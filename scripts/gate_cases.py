#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_cases.py  Bench runs of the level on a gate-level netlist
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import SimulationError, cell_models, macro_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"

# The coefficient read one cycle ahead of a noise-free long sweep, and the
# read across a bank-swapping PRI start, each ending with a register read
RUNS = "coefficients,boundary"
RUN_TIMEOUT = 900


def verdict(output: str) -> tuple:
    """(passed, reason) of one bench run from its printed lines."""
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        return False, errors[0]
    if failures:
        return False, failures[0]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False, "the run did not end in BENCH PASS"
    return True, "BENCH PASS"


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    Path(log).write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Build the level's testbench on a gate-level netlist and run "
                                                 "some of its case runs, each judged pass or fail.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of the level's top")
    source.add_argument("--odb", help="database whose netlist OpenROAD writes")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="the level's design description")
    parser.add_argument("--runs", default=RUNS, help="values of +test, comma-separated")
    parser.add_argument("--work", default=str(ROOT / "build" / "bru" / "gate_cases"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    started = time.time()
    try:
        for tool in ("verilator", "yosys") + (("openroad",) if args.odb else ()):
            if shutil.which(tool) is None:
                raise SimulationError(f"{tool} is not on the PATH")
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        bench_files = [ROOT / path for path in bench["files"]]
        source_file = Path(args.odb or args.netlist).resolve()
        missing = [str(path) for path in bench_files + [source_file] if not path.exists()]
        if missing:
            raise SimulationError(f"missing files: {', '.join(missing)}")
        work.mkdir(parents=True, exist_ok=True)

        # Netlist written from the database
        netlist = source_file
        if args.odb:
            netlist = work / "database.v"
            netlist.unlink(missing_ok=True)
            environment = dict(os.environ, POWER_SOURCE_ODB=str(source_file), POWER_ODB=str(work / "database.odb"),
                               POWER_NETLIST=str(netlist))
            result = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                          str(SCRIPTS / "power_netlist.tcl")], work / "netlist.log", 900, env=environment)
            if result.returncode != 0 or not netlist.exists():
                raise SimulationError(f"no netlist written from {source_file}, see {work / 'netlist.log'}")

        # Bench on the netlist
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        defines = bench.get("defines", {})
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                   "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
                   "-j", str(args.jobs), "--output-split", "20000", "--output-split-cfuncs", "2000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--Mdir", str(build), "-o", "bench"]
        command += [f"-D{define}" for define in defines]
        command += [str(path) for path in bench_files] + [str(netlist)]
        command += [str(path) for path in cell_models(work) + macro_models()]
        print(f"Building {bench['top']} on {netlist}")
        built = time.time()
        result = run(command, work / "verilator.log", 3600)
        if result.returncode != 0 or not (build / "bench").exists():
            raise SimulationError(f"verilator failed, see {work / 'verilator.log'}")
        print(f"    built in {time.time() - built:.0f} s")
    except (SimulationError, OSError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"gate_cases: cannot run: {error}", file=sys.stderr)
        return 2

    # Runs
    def one(name):
        log = work / f"{name}.log"
        begun = time.time()
        try:
            result = run([str(build / "bench"), f"+test={name}", f"+period_ns={period}"], log, RUN_TIMEOUT, cwd=ROOT)
        except SimulationError as error:
            return name, False, str(error), time.time() - begun
        passed, reason = verdict(result.stdout + result.stderr)
        if passed and result.returncode != 0:
            passed, reason = False, f"exit status {result.returncode}"
        return name, passed, reason, time.time() - begun

    names = [name for name in args.runs.split(",") if name]
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = list(pool.map(one, names))
    for name, passed, reason, seconds in results:
        print(f"{name:14s} {'PASS' if passed else 'FAIL'}  {seconds:6.1f} s  {reason}")

    failed = [name for name, passed, _, _ in results if not passed]
    total = f"{len(names) - len(failed)} of {len(names)} runs passed in {time.time() - started:.0f} s"
    if failed:
        print(f"gate_cases: FAIL: {total}, see {work}")
        return 1
    print(f"gate_cases: PASS: {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
