# -----------------------------------------------------------------------------
# test_clock_skew.py  Clock arrival and skew on small netlists
# -----------------------------------------------------------------------------

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "clock_skew"


def run(top, work, corner="slow", netlist=None):
    report = work / f"skew_{corner}.txt"
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_NETLIST=str(netlist or CASES / f"{top}.v"),
                       CLOCK_TOP=top, CLOCK_SDC=str(CASES / "clock.sdc"), CLOCK_SKEW_LIMIT="0.45",
                       CLOCK_REPORT=str(report))
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", "scripts/clock_skew.tcl"],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    text = report.read_text() if report.exists() else ""
    return result, text


def test_balanced_tree(tmp_path):
    result, report = run("balanced", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clock_skew: slow PASS: skew" in result.stdout
    assert "3 registers" in result.stdout
    assert "1 SRAM taps" in result.stdout
    ungated = report.split("Registers without a clock gate\n")[1].split("\n\n")[0]
    assert [line.split()[0] for line in ungated.splitlines()] == ["third/CLK"]
    ported = report.split("Registers on port paths, with their offset from the registers' mean\n")[1].split("\n\n")[0]
    assert sorted(line.split()[0] for line in ported.splitlines()) == ["first/CLK", "third/CLK"]
    assert "2 port registers" in result.stdout


def test_skewed_flop(tmp_path):
    result, report = run("skewed", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock_skew: slow FAIL: skew" in result.stdout
    assert "over the limit 0.450 ns" in result.stdout
    assert [line.split()[2] for line in report.splitlines() if line.startswith("Max")] == ["third/CLK"]


def test_unclocked_flop(tmp_path):
    result, _ = run("unclocked", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "clock pins without an arrival of clk: 1 (third/CLK)" in result.stdout


def test_spare_flop(tmp_path):
    result, report = run("spare", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 registers" in result.stdout
    assert "1 clock pins held at a tie cell" in result.stdout
    held = report.split("Clock pins held at a tie cell\n")[1].split("\n\n")[0]
    assert [line.split()[0] for line in held.splitlines()] == ["spare/CLK"]


def test_no_flops(tmp_path):
    result, _ = run("no_flops", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "no register clocked by clk" in result.stdout


def test_missing_netlist(tmp_path):
    result, _ = run("balanced", tmp_path, netlist=CASES / "absent.v")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "missing file" in result.stdout


def test_unknown_corner(tmp_path):
    result, _ = run("balanced", tmp_path, corner="nominal")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown corner 'nominal'" in result.stdout
