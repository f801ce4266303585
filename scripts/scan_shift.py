#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# -----------------------------------------------------------------------------

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import SimulationError, cell_models, macro_models  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
CHAINS = 8


def read_lengths(args):
    if args.lengths:
        lengths = [int(value) for value in args.lengths.split(",")]
    else:
        lengths = {}
        members = {}
        chain = None
        for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"chain (\d+) length (\d+)\b", line)
            if match:
                chain = int(match.group(1))
                lengths[chain] = int(match.group(2))
                members[chain] = 0
            elif line[0].isspace() and chain is not None:
                members[chain] += 1
            else:
                raise ValueError(f"{args.chains}:{number}: unreadable line {line!r}")
        if sorted(lengths) != list(range(len(lengths))):
            raise ValueError(f"{args.chains}: chains are not numbered 0 to {len(lengths) - 1}")
        for chain, count in members.items():
            if count and count != lengths[chain]:
                raise ValueError(f"{args.chains}: chain {chain} lists {count} members for length {lengths[chain]}")
        lengths = [lengths[chain] for chain in range(len(lengths))]
    if len(lengths) != CHAINS:
        raise ValueError(f"{len(lengths)} chain lengths given, the block has {CHAINS} chains")
    return lengths


def write_netlist(database, work):
    if shutil.which("openroad") is None:
        raise ValueError("openroad is not on the PATH")
    netlist = work / "stitched.v"
    netlist.unlink(missing_ok=True)
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not netlist.exists():
        raise ValueError(f"openroad could not write the netlist of {database}:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    return netlist


def judge(chain, length, sent, seen):
    """Compare a chain's output with its input delayed by the stated length."""
    for cycle in range(length, len(seen)):
        if seen[cycle] != sent[cycle - length]:
            break
    else:
        return length, None
    measured = None
    for delay in range(0, len(seen) // 2):
        if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, len(seen))):
            measured = delay
            break
    if measured is not None:
        return measured, f"chain {chain} is {measured} flip-flops long, the stitching reported {length}"
    return None, (f"chain {chain}: cycle {cycle} gave {seen[cycle]}, expected {sent[cycle - length]} "
                  f"(bit {cycle - length} of the pattern)")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through the eight scan chains of a "
                                                 "stitched netlist and compare every bit and chain length.")
    parser.add_argument("netlist", help="stitched netlist, or a database (.odb) to write one from")
    lengths_source = parser.add_mutually_exclusive_group(required=True)
    lengths_source.add_argument("--lengths", help="comma-separated length of chains 0 to 7")
    lengths_source.add_argument("--chains", help="chain report of the stitching ('chain N length L ...' lines)")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description of the level")
    parser.add_argument("--top", help="module under test (default: the design's top)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    args = parser.parse_args()

    work = Path(args.work)
    try:
        top = args.top or json.loads(Path(args.design).read_text())["top"]
        lengths = read_lengths(args)
        if not Path(args.netlist).exists():
            raise ValueError(f"missing netlist {args.netlist}")
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            raise ValueError("Icarus Verilog (iverilog, vvp) is not on the PATH")
        work.mkdir(parents=True, exist_ok=True)
        models = cell_models(work) + macro_models()
        netlist = Path(args.netlist).resolve()
        if netlist.suffix == ".odb":
            netlist = write_netlist(netlist, work)
    except (ValueError, OSError, KeyError, SimulationError) as error:
        print(f"scan_shift: cannot run: {error}", file=sys.stderr)
        return 2

    # Pattern
    cycles = 2 * max(lengths) + 32
    generator = random.Random(args.seed)
    sent = [[generator.choice("01") for _ in range(cycles)] for _ in range(CHAINS)]
    patterns = work / "patterns.mem"
    result = work / "observed.mem"
    patterns.write_text("".join("".join(sent[chain][cycle] for chain in reversed(range(CHAINS))) + "\n"
                                for cycle in range(cycles)))
    result.unlink(missing_ok=True)

    # Compile and shift
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DDUT={top}", "-s", "scan_shift_tb",
               "-o", str(image), str(BENCH), str(netlist)] + [str(path) for path in models]
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    (work / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print((compiled.stdout + compiled.stderr)[-3000:], file=sys.stderr)
        print(f"scan_shift: cannot run: iverilog failed, see {work / 'compile.log'}", file=sys.stderr)
        return 2
    try:
        simulated = subprocess.run(["vvp", "-n", str(image), f"+patterns={patterns}", f"+cycles={cycles}",
                                    f"+result={result}"], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        print("scan_shift: cannot run: simulation timed out", file=sys.stderr)
        return 2
    (work / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    if "scan_shift: DONE" not in simulated.stdout or not result.exists():
        print(simulated.stdout[-2000:] + simulated.stderr[-2000:], file=sys.stderr)
        print("scan_shift: cannot run: the simulation did not finish", file=sys.stderr)
        return 2

    # Observed bits
    words = []
    for number, line in enumerate(result.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"[01xz]{8}", line, re.I):
            print(f"scan_shift: cannot run: {result}:{number}: unreadable line {line!r}", file=sys.stderr)
            return 2
        words.append(line.lower())
    if len(words) != cycles:
        print(f"scan_shift: cannot run: {len(words)} observed cycles, {cycles} shifted", file=sys.stderr)
        return 2
    seen = [[words[cycle][CHAINS - 1 - chain] for cycle in range(cycles)] for chain in range(CHAINS)]

    # Verdict
    print(f"{'Chain':>5s} {'Reported':>9s} {'Measured':>9s}   Result")
    failures = []
    for chain in range(CHAINS):
        measured, failure = judge(chain, lengths[chain], sent[chain], seen[chain])
        shown = "-" if measured is None else str(measured)
        print(f"{chain:5d} {lengths[chain]:9d} {shown:>9s}   {'pass' if failure is None else 'FAIL'}")
        if failure:
            failures.append(failure)
    if failures:
        for failure in failures:
            print(f"    {failure}")
        print(f"\nscan_shift: FAIL: {len(failures)} of {CHAINS} chains, {cycles} shift cycles")
        return 1
    print(f"\nscan_shift: PASS: {CHAINS} chains, {sum(lengths)} flip-flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
