# -----------------------------------------------------------------------------
# test_power_ratio.py  Power ratio check on written reports
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_ratio"


def run(case):
    folder = CASES / case
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_ratio.py"),
                           "--full", str(folder / "workload.power"), "--short", str(folder / "short_only.power"),
                           "--idle", str(folder / "idle.power")], capture_output=True, text=True, timeout=60)


def test_ratios_within_targets():
    result = run("within")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "short-only 35.0%, idle 12.0% of full load" in result.stdout


def test_idle_over_target():
    result = run("idle_over")
    assert result.returncode == 1
    assert "idle is 20.0% of full load, limit 15%" in result.stdout


def test_runs_from_different_stages():
    result = run("mixed_stage")
    assert result.returncode == 2
    assert "differ in stage" in result.stderr


def test_missing_report():
    result = run("absent")
    assert result.returncode == 2


def test_power_runs_without_netlist(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "power_runs.py"),
                             "--netlist", str(tmp_path / "absent.v"), "--work", str(tmp_path)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "missing files" in result.stderr
