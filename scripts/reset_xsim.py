#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_xsim.py  Four-state reset simulation of the RTL in Icarus
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "scripts" / "reset_xsim_tb.sv"
GATE = ROOT / "scripts" / "reset_xsim_gate.sv"


def kit_models():
    pdk = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    memories = pdk / "sg13g2_sram" / "verilog"
    sources = [cells / "sg13g2_udp.v", memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    libraries = [cells / "sg13g2_stdcell.v"] + sorted(memories.glob("RM_IHPSG13_1P_*_bm_bist.v"))
    libraries = [path for path in libraries if "core_behavioral" not in path.name]
    return sources, libraries


def main():
    parser = argparse.ArgumentParser(description="Release reset with inputs at 0 and fail on an unknown "
                                                 "control output in the following cycles.")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design.json giving the RTL files")
    parser.add_argument("--files", nargs="+", help="RTL files in place of the design's own")
    parser.add_argument("--top", help="module under test (default: the design's top)")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "reset_xsim"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    try:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise RuntimeError("Icarus Verilog (iverilog, vvp) is not on the PATH")
        if args.files:
            files = [Path(path).resolve() for path in args.files]
            top = args.top or "bru"
        else:
            design = json.loads(Path(args.design).read_text())
            files = [ROOT / path for path in design["files"]]
            top = args.top or design["top"]
        files = [GATE if path.name == "bru_clock_gate.sv" else path for path in files]
        sources, libraries = kit_models()
        missing = [str(path) for path in files + sources + libraries + [BENCH] if not path.exists()]
        if missing:
            raise RuntimeError(f"missing files: {', '.join(missing[:5])}")
        work.mkdir(parents=True, exist_ok=True)
    except (RuntimeError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"reset_xsim: cannot run: {error}", file=sys.stderr)
        return 2

    # Compile
    # The RTL's assertions are left out, since Icarus lacks the concurrent kind
    # and the testbench runs them all.
    image = work / "reset_xsim.vvp"
    command = ["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", f"-DDUT={top}", "-s", "reset_xsim_tb", "-o", str(image),
               str(BENCH)] + [str(path) for path in sources + files]
    for library in libraries:
        command += ["-l", str(library)]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (work / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        # The kit's cell models give one 'sorry' line per conditional path, which is harmless
        lines = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "ifnone with an edge" not in line]
        print("\n".join(lines[-20:]), file=sys.stderr)
        print(f"reset_xsim: cannot run: iverilog failed, see {work / 'compile.log'}", file=sys.stderr)
        return 2

    # Simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600, cwd=work)
    except subprocess.TimeoutExpired:
        print("reset_xsim: cannot run: simulation timed out", file=sys.stderr)
        return 2
    (work / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    lines = [line for line in simulated.stdout.splitlines() if line.startswith("reset_xsim:")]
    print("\n".join(lines))
    if not lines or not (lines[-1].startswith("reset_xsim: PASS") or lines[-1].startswith("reset_xsim: FAIL")):
        print(simulated.stdout[-2000:] + simulated.stderr[-2000:], file=sys.stderr)
        print("reset_xsim: cannot run: the simulation gave no verdict", file=sys.stderr)
        return 2
    return 0 if lines[-1].startswith("reset_xsim: PASS") and simulated.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
