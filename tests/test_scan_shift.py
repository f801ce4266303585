# -----------------------------------------------------------------------------
# test_scan_shift.py  Scan shift simulation on a small stitched netlist
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan_shift"


def run(netlist, chains, work):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(CASES / netlist),
                           "--top", "scan_case", "--chains", str(CASES / chains), "--work", str(work)],
                          capture_output=True, text=True, timeout=600)


def test_every_chain_shifts(tmp_path):
    result = run("stitched.v", "chains.txt", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS: 8 chains, 11 flip-flops" in result.stdout


def test_wrong_length(tmp_path):
    result = run("stitched.v", "chains_short.txt", tmp_path)
    assert result.returncode == 1
    assert "chain 2 is 3 flip-flops long, the stitching reported 2" in result.stdout


def test_broken_chain(tmp_path):
    result = run("broken.v", "chains.txt", tmp_path)
    assert result.returncode == 1
    assert "chain 2: cycle 3 gave 0" in result.stdout


def test_lengths_missing_a_chain(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(CASES / "stitched.v"),
                             "--top", "scan_case", "--lengths", "2,1,3", "--work", str(tmp_path)],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 2
    assert "3 chain lengths given" in result.stderr
