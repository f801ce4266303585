#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_runs.py  Gate-level power of the three workloads
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import KIT, SimulationError, cell_models, macro_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
SCOPE = "power_trace/tb/dut"


def run(command, log, timeout, **options):
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    Path(log).write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimulationError(f"{Path(command[0]).name} failed, see {log}:\n{(result.stdout + result.stderr)[-2000:]}")
    print(f"    {Path(command[0]).name:10s} {time.time() - started:7.1f} s   {Path(log).name}")
    return result


def main():
    parser = argparse.ArgumentParser(description="Simulate a netlist under each power workload of the testbench, "
                                                 "record its activity, and report power with OpenROAD.")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "bru" / "synth" / "bru.v"))
    parser.add_argument("--odb", help="placed or final database; its own netlist is simulated")
    parser.add_argument("--extract", action="store_true", help="extract parasitics from the routed database")
    parser.add_argument("--clock-tree", action="store_true", help="the database has its clock tree")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "bru_func.sdc"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--runs", default="workload,short_only,idle", help="values of +test, comma-separated")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "power"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        for tool in ("verilator", "openroad", "yosys"):
            if shutil.which(tool) is None:
                raise SimulationError(f"{tool} is not on the PATH")
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        top = design["top"]
        bench_files = [ROOT / path for path in bench["files"]]
        liberty = ([KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
                   + sorted((KIT / "sg13g2_sram" / "lib").glob("RM_IHPSG13_1P_*_bm_bist_typ_1p20V_25C.lib")))
        lefs = ([KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
                + sorted((KIT / "sg13g2_sram" / "lef").glob("RM_IHPSG13_1P_*_bm_bist.lef")))
        platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
        rc_file = platform / "setRC.tcl"
        rcx_rules = platform / "IHP_rcx_patterns.rules"
        needed = bench_files + liberty + lefs + [Path(args.sdc)]
        needed += [Path(args.odb), rc_file] if args.odb else [Path(args.netlist)]
        needed += [rcx_rules] if args.extract else []
        if args.extract and not args.odb:
            raise SimulationError("--extract needs a routed database (--odb)")
        missing = [str(path) for path in needed if not path.exists()]
        if missing:
            raise SimulationError(f"missing files: {', '.join(missing[:5])}")

        # Netlist of the database, so that activity names match its instances
        netlist = Path(args.netlist).resolve()
        database = None
        if args.odb:
            netlist = work / "database.v"
            database = work / "database.odb"
            netlist.unlink(missing_ok=True)
            database.unlink(missing_ok=True)
            environment = dict(os.environ, POWER_SOURCE_ODB=str(Path(args.odb).resolve()),
                               POWER_ODB=str(database), POWER_NETLIST=str(netlist))
            run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPTS / "power_netlist.tcl")],
                work / "power_netlist.log", 900, env=environment)
            if not netlist.exists() or not database.exists():
                raise SimulationError(f"no netlist or database copy written, see {work / 'power_netlist.log'}")

        # Gate-level bench
        print(f"Building the gate-level bench of {netlist.name}")
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-DFUNCTIONAL", f"-DBENCH={bench['top']}", "--timescale", bench.get("timescale", "1ns/1ps"),
                   "--trace-saif", "--trace-underscore", "--top-module", "power_trace", "-j", str(args.jobs),
                   "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
                   "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--Mdir", str(build),
                   str(SCRIPTS / "power_trace.sv")]
        # The bench's own defines pick its DUT and case folder
        defines = bench.get("defines", [])
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
        command += [f"-D{define}" for define in defines]
        command += [str(path) for path in bench_files] + [str(netlist)]
        command += [str(path) for path in cell_models(work) + macro_models()]
        run(command, work / "verilator.log", 3600)

        # Workloads
        reports = []
        for name in args.runs.split(","):
            activity = work / f"{name}.saif"
            activity.unlink(missing_ok=True)
            result = run([str(build / "Vpower_trace"), f"+test={name}", f"+saif={activity}", f"+period_ns={period}"],
                         work / f"{name}.sim.log", 1800, cwd=ROOT)
            lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
            if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in result.stdout:
                raise SimulationError(f"+test={name} did not end in BENCH PASS, see {work / (name + '.sim.log')}")
            if not activity.exists():
                raise SimulationError(f"+test={name} wrote no activity file")

            report = work / f"{name}.power"
            report.unlink(missing_ok=True)
            environment = dict(os.environ, POWER_LIBERTY=" ".join(str(path) for path in liberty),
                               POWER_LEF=" ".join(str(path) for path in lefs), POWER_TOP=top,
                               POWER_NETLIST=str(netlist), POWER_SDC=str(Path(args.sdc).resolve()),
                               POWER_SAIF=str(activity), POWER_SCOPE=SCOPE, POWER_OUT=str(report),
                               POWER_RC=str(rc_file), POWER_CLOCK_TREE="1" if args.clock_tree else "0",
                               POWER_STAGE=f"database {args.odb}" if args.odb else f"netlist {args.netlist}")
            if database:
                environment["POWER_ODB"] = str(database)
            if args.extract:
                environment["POWER_RCX"] = str(rcx_rules)
            run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPTS / "power_report.tcl")],
                work / f"{name}.sta.log", 1800, env=environment, cwd=ROOT)
            if not report.exists():
                raise SimulationError(f"no power report for +test={name}")
            with report.open("a") as stream:
                stream.write(f"run            {name}\n")
                stream.write(f"simulated_ns   {simulated_ns(result.stdout)}\n")
                stream.write(f"period_ns      {period}\n")
            reports.append(report)
    except (SimulationError, OSError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"power_runs: cannot run: {error}", file=sys.stderr)
        return 2

    print(f"power_runs: done in {time.time() - started:.0f} s: {' '.join(str(path) for path in reports)}")
    return 0


def simulated_ns(output):
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    for line in output.splitlines():
        match = re.match(r"- Verilator: \$finish at ([0-9.]+)([munpf]?s)\b", line)
        if match:
            return float(match.group(1)) * scale[match.group(2)]
    raise SimulationError("the simulation did not report its end time")


if __name__ == "__main__":
    sys.exit(main())
