# -----------------------------------------------------------------------------
# test_ungated_flops.py  Ungated flip-flop count on small netlists
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ungated_flops"


def run(netlist, limit):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "ungated_flops.py"), str(CASES / netlist),
                           "--limit", str(limit)], capture_output=True, text=True, timeout=120)


def test_count_within_limit():
    result = run("mixed_clocks.v", 3)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Behind a gate          3" in result.stdout
    assert "count_reg[1]" in result.stdout
    assert "u_open_gate held open" in result.stdout


def test_count_over_limit():
    result = run("mixed_clocks.v", 2)
    assert result.returncode == 1
    assert "FAIL: 3 ungated flip-flops, limit 2" in result.stdout


def test_clock_from_logic():
    result = run("logic_clock.v", 10)
    assert result.returncode == 1
    assert "q_reg (logic u_and)" in result.stdout


def test_unreadable_netlist():
    result = run("behavioural.v", 10)
    assert result.returncode == 2
    assert "cannot run" in result.stderr


def test_missing_netlist():
    result = run("absent.v", 10)
    assert result.returncode == 2
