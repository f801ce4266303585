# -----------------------------------------------------------------------------
# test_scan_shift.py  Scan shift simulation on a small stitched netlist
# -----------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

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


# The top comes from the level's design description unless --top names one
@pytest.mark.parametrize("top, code", [("scan_case", 0), ("bru_l3", 2)])
def test_top_from_design(tmp_path, top, code):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"top": top}))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(CASES / "stitched.v"),
                             "--design", str(design), "--chains", str(CASES / "chains.txt"),
                             "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == code, result.stdout + result.stderr
    assert f"-DDUT={top}" in (tmp_path / "work" / "compile.log").read_text()
