# -----------------------------------------------------------------------------
# test_power_groups.py  Power totals by group from report_power tables
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "power_groups"


def run(*names):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_groups.py"),
                           *(str(CASES / f"{name}.power") for name in names)],
                          capture_output=True, text=True, timeout=60)


def test_totals_by_group():
    result = run("workload")
    assert result.returncode == 0, result.stderr
    lines = {line.split()[0]: line for line in result.stdout.splitlines() if line.strip()}
    assert lines["Sequential"].split()[1] == "2.100"
    assert lines["Macro"].split()[1:] == ["1.500", "estimate"]
    assert lines["Total"].split()[1:] == ["7.000", "estimate"]


def test_table_without_total_fails():
    result = run("workload", "no_total")
    assert result.returncode == 2
    assert "no Total line" in result.stderr
