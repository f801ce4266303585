# -----------------------------------------------------------------------------
# test_reset_xsim.py  Four-state reset check on small cases
# -----------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "reset_xsim"


def run(case, work):
    files = [CASES / f"{case}.sv", ROOT / "rtl" / "bru_reset_sync.sv", ROOT / "rtl" / "bru_clock_gate.sv"]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--top", case,
                           "--work", str(work), "--files"] + [str(path) for path in files],
                          capture_output=True, text=True, timeout=600)


def test_outputs_known_after_reset(tmp_path):
    result = run("outputs_reset", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "reset_xsim: PASS" in result.stdout


def test_valid_without_reset(tmp_path):
    result = run("valid_without_reset", tmp_path)
    assert result.returncode == 1
    assert "m_axis_tvalid_o is x" in result.stdout
    assert "tvalid x while reset is asserted" in result.stdout


def test_missing_source(tmp_path):
    result = run("absent", tmp_path)
    assert result.returncode == 2
    assert "missing files" in result.stderr


def test_valid_held_by_its_own_gate(tmp_path):
    result = run("valid_held_by_gate", tmp_path)
    assert result.returncode == 1
    assert "u_valid_gate has enable x" in result.stdout
    assert "m_axis_tvalid_o is x" in result.stdout


# At each derivative the derived top is the module under test, so a
# description that leaves its file out cannot compile
@pytest.mark.parametrize("level", ["bru_l3", "bru_l4"])
def test_level_top_from_design(tmp_path, level):
    design = json.loads((ROOT / f"design_{level}.json").read_text())
    design["files"] = [path for path in design["files"] if not path.endswith(f"{level}.sv")]
    description = tmp_path / "design.json"
    description.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "reset_xsim.py"), "--design", str(description),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, timeout=600)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "iverilog failed" in result.stderr
    log = (tmp_path / "work" / "compile.log").read_text()
    assert f"-DDUT={level}" in log
    assert f"Unknown module type: {level}" in log, log[-2000:]
