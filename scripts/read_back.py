#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# read_back.py  Hand-off views read by the tools that consume them
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from abstract_lef import AbstractError, notch_of  # noqa: E402

# Room around the block in the test floorplan, in um
MARGIN = 100.0
TIMEOUT = 1800

# Any tool message above INFO fails the read-back, as does a Tcl error
MESSAGE = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error)( \d+)?:)", re.IGNORECASE)


class ReadBackError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tool sessions
# -----------------------------------------------------------------------------

def run(command, log, environment):
    """Runs one tool session and returns its output, failing on any warning."""
    tool = Path(command[0]).name
    if shutil.which(command[0]) is None:
        raise ReadBackError(f"{tool} is not on the PATH")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT,
                                env={**os.environ, **environment})
    except subprocess.TimeoutExpired:
        raise ReadBackError(f"{tool} timed out after {TIMEOUT} s")
    output = result.stdout + result.stderr
    Path(log).write_text(" ".join(str(part) for part in command) + "\n" + output)
    messages = [line.strip() for line in output.splitlines() if MESSAGE.match(line)]
    if messages:
        shown = "\n    ".join(messages[:20])
        more = f"\n    ... {len(messages) - 20} more" if len(messages) > 20 else ""
        raise ReadBackError(f"{tool} reported {len(messages)} messages, see {log}:\n    {shown}{more}")
    if result.returncode != 0:
        raise ReadBackError(f"{tool} exited with {result.returncode}, see {log}:\n{output[-1500:]}")
    print(f"    {tool:9s} {time.time() - started:6.1f} s   {Path(log).name}")
    return output


def needed(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise ReadBackError(f"missing {', '.join(missing)}")


def tagged(output, tag):
    """The lines that a session script printed under its own tag."""
    return [line[len(tag) + 1:].strip() for line in output.splitlines() if line.startswith(tag + " ")]


# -----------------------------------------------------------------------------
# Abstract and models in a test floorplan
# -----------------------------------------------------------------------------

def lef_macro(text):
    """Name, size and OVERLAP outline of the one macro of a block abstract."""
    names = re.findall(r"^\s*MACRO\s+(\S+)", text, re.MULTILINE)
    if len(names) != 1:
        raise ReadBackError(f"the abstract holds {len(names)} macros, one expected")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        raise ReadBackError("the abstract has no SIZE")
    outline = None
    overlap = re.search(r"LAYER\s+OVERLAP\s*;\s*POLYGON\s+([^;]+);", text)
    if overlap:
        values = [float(value) for value in overlap.group(1).split()]
        outline = list(zip(values[0::2], values[1::2]))
    return names[0], float(size.group(1)), float(size.group(2)), outline


def site_size(lef_texts, site):
    for text in lef_texts:
        match = re.search(rf"^\s*SITE\s+{re.escape(site)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                          re.MULTILINE | re.DOTALL)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise ReadBackError(f"no LEF defines site {site}")


def harness_verilog(block, pins):
    """Two flip-flops around the block, and a buffer for the notch."""
    return f"""module harness (clk, rst_n, data_i, data_o, spare_i, spare_o);
  input clk, rst_n, data_i, spare_i;
  output data_o, spare_o;
  wire launch_q, block_q;
  sg13g2_dfrbpq_1 launch (.CLK(clk), .RESET_B(rst_n), .D(data_i), .Q(launch_q));
  {block} block (.{pins['clock']}(clk), .{pins['reset']}(rst_n), .{pins['input']}(launch_q), .{pins['output']}(block_q));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .RESET_B(rst_n), .D(block_q), .Q(data_o));
  sg13g2_buf_1 probe (.A(spare_i), .X(spare_o));
endmodule
"""


def read_lef(args):
    needed(args.tech_lef, args.cell_lef, args.lef, args.liberty, args.model)
    texts = [Path(path).read_text() for path in (args.tech_lef, args.cell_lef)]
    block, width, height, outline = lef_macro(Path(args.lef).read_text())
    if outline is None:
        raise ReadBackError(f"{block} has no OVERLAP outline")
    try:
        notch = notch_of(outline)
    except AbstractError as error:
        raise ReadBackError(f"{block}: {error}")
    site_width, row_height = site_size(texts, args.site)

    # The block sits MARGIN from the die's lower left corner, with the launch
    # flip-flop beside its left edge, the capture flip-flop under its bottom
    # edge and the probe buffer in the middle of its notch
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    core = (site_width * round(10 / site_width), row_height * round(10 / row_height),
            die[2] - 10, die[3] - 10)
    places = {
        "block": (MARGIN, MARGIN),
        "launch": (MARGIN / 2, MARGIN + height / 2),
        "capture": (MARGIN + width / 2, MARGIN / 2),
        "probe": (MARGIN + (notch[0] + notch[2]) / 2, MARGIN + (notch[1] + notch[3]) / 2),
    }
    notch_box = (MARGIN + notch[0], MARGIN + notch[1], MARGIN + notch[2], MARGIN + notch[3])

    work = Path(args.work) / f"lef_{Path(args.model).stem}"
    work.mkdir(parents=True, exist_ok=True)
    harness = work / "harness.v"
    harness.write_text(harness_verilog(block, vars(args)))
    environment = {
        "READ_TECH_LEF": args.tech_lef, "READ_CELL_LEF": args.cell_lef, "READ_LEF": args.lef,
        "READ_LIBERTY": args.liberty, "READ_MODEL": args.model, "READ_HARNESS": str(harness),
        "READ_BLOCK": block, "READ_SITE": args.site, "READ_PERIOD": str(args.period),
        "READ_DIE": " ".join(f"{value:.3f}" for value in die),
        "READ_CORE": " ".join(f"{value:.3f}" for value in core),
        "READ_INPUT": args.input, "READ_OUTPUT": args.output,
    }
    for name, (x, y) in places.items():
        environment[f"READ_AT_{name.upper()}"] = f"{x:.3f} {y:.3f}"
    print(f"Abstract {args.lef} with {args.model}", flush=True)
    output = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                  str(SCRIPTS / "read_back_lef.tcl")], work / "openroad.log", environment)

    # The placer must leave the probe where it was put, inside the notch
    probe = [float(value) for value in tagged(output, "probe")[0].split()]
    inside = (notch_box[0] <= probe[0] and notch_box[1] <= probe[1]
              and probe[2] <= notch_box[2] and probe[3] <= notch_box[3])
    if not inside:
        raise ReadBackError(f"the probe cell was moved to {probe}, outside the notch {notch_box}")
    for line in tagged(output, "report"):
        print(f"    {line}")
    print(f"    probe cell legal in the notch at ({probe[0]:.2f}, {probe[1]:.2f})")


# -----------------------------------------------------------------------------
# Netlist in Yosys
# -----------------------------------------------------------------------------

def read_netlist(args):
    needed(args.netlist, *args.liberty)
    work = Path(args.work) / "netlist"
    work.mkdir(parents=True, exist_ok=True)
    environment = {"READ_LIBERTY": " ".join(args.liberty), "READ_NETLIST": args.netlist, "READ_TOP": args.top,
                   "READ_WORK": str(work)}
    print(f"Netlist {args.netlist}", flush=True)
    output = run(["yosys", "-q", "-c", str(SCRIPTS / "read_back_netlist.tcl")], work / "yosys.log", environment)
    for line in tagged(output, "report"):
        print(f"    {line}")


# -----------------------------------------------------------------------------
# Netlist, constraints and parasitics in OpenSTA
# -----------------------------------------------------------------------------

def read_sta(args):
    needed(args.netlist, args.sdc, args.spef, *args.liberty)

    # The SDC must stand alone for the chip's timer
    for number, line in enumerate(Path(args.sdc).read_text().splitlines(), 1):
        if re.match(r"\s*source\b", line):
            raise ReadBackError(f"{args.sdc}:{number}: the SDC sources another file: {line.strip()}")

    work = Path(args.work) / f"sta_{Path(args.sdc).stem}_{Path(args.spef).stem}"
    work.mkdir(parents=True, exist_ok=True)
    environment = {"READ_LIBERTY": " ".join(args.liberty), "READ_NETLIST": args.netlist, "READ_TOP": args.top,
                   "READ_SDC": args.sdc, "READ_SPEF": args.spef}
    print(f"Netlist with {args.sdc} and {args.spef}", flush=True)
    output = run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "read_back_sta.tcl")],
                 work / "sta.log", environment)
    for line in tagged(output, "report"):
        print(f"    {line}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read each hand-off view with the tool that consumes it, and "
                                                 "fail on any warning.")
    parser.add_argument("--work", default="build/bru/views/read_back")
    views = parser.add_subparsers(dest="view", required=True)

    lef = views.add_parser("lef", help="abstract and Liberty model, block placed as a macro in OpenROAD")
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--cell-lef", required=True)
    lef.add_argument("--lef", required=True, help="the block's abstract")
    lef.add_argument("--liberty", required=True, help="the cells' Liberty at the model's corner")
    lef.add_argument("--model", required=True, help="the block's Liberty model")
    lef.add_argument("--site", default="CoreSite")
    lef.add_argument("--period", type=float, default=7.142, help="ns")
    lef.add_argument("--clock", default="clk_i")
    lef.add_argument("--reset", default="rst_ni")
    lef.add_argument("--input", default="s_axis_tvalid_i", help="block input timed from the launch flip-flop")
    lef.add_argument("--output", default="m_axis_tvalid_o", help="block output timed to the capture flip-flop")

    netlist = views.add_parser("netlist", help="netlist in Yosys")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--liberty", required=True, nargs="+")

    sta = views.add_parser("sta", help="netlist, SDC and SPEF in OpenSTA")
    sta.add_argument("--netlist", required=True)
    sta.add_argument("--top", required=True)
    sta.add_argument("--sdc", required=True)
    sta.add_argument("--spef", required=True)
    sta.add_argument("--liberty", required=True, nargs="+")

    args = parser.parse_args()
    for name in ("tech_lef", "cell_lef", "lef", "liberty", "model", "netlist", "sdc", "spef"):
        value = getattr(args, name, None)
        if isinstance(value, list):
            setattr(args, name, [str(Path(path).resolve()) for path in value])
        elif value is not None:
            setattr(args, name, str(Path(value).resolve()))

    try:
        {"lef": read_lef, "netlist": read_netlist, "sta": read_sta}[args.view](args)
    except (ReadBackError, OSError, IndexError, ValueError) as error:
        print(f"read_back: FAIL: {args.view}: {error}", flush=True)
        return 1
    print(f"read_back: PASS: {args.view}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
