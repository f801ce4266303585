# -----------------------------------------------------------------------------
# test_em_check.py  Supply current limits on a small grid
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "em_check"


def run(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "em_check.py"), "--shapes", str(CASES / "shapes.tsv"),
                           str(CASES / case / "VDD.current.csv")], capture_output=True, text=True, timeout=120)


def test_within_limits():
    result = run("within")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Cell pin links held to the minimum width: 1" in result.stdout
    assert "PASS: 5 segments" in result.stdout


def test_over_limit():
    result = run("over_limit")
    assert result.returncode == 1
    assert "VDD Metal2 3.0000 mA, limit 2.0000 mA" in result.stdout
    assert "VDD Via1 1.0000 mA, limit 0.8000 mA" in result.stdout


def test_unreadable_row():
    result = run("bad_row")
    assert result.returncode == 2
    assert "expected 7 fields" in result.stderr


def test_segment_off_the_grid():
    result = run("off_grid")
    assert result.returncode == 2
    assert "no VDD shape on Metal3" in result.stderr


def test_missing_file():
    result = run("absent")
    assert result.returncode == 2
