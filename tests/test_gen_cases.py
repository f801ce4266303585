# -----------------------------------------------------------------------------
# test_gen_cases.py  Case check of the bru_l3 folder
# -----------------------------------------------------------------------------

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def check(folder):
    return subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--lanes", "3", "--out", str(folder),
                           "--check"], capture_output=True, text=True, timeout=300)


# A copy of the committed cases is current, and one changed word makes it stale
def test_altered_case_is_stale(tmp_path):
    folder = tmp_path / "bru_l3"
    shutil.copytree(ROOT / "tests" / "cases" / "bru_l3", folder)
    result = check(folder)
    assert result.returncode == 0, result.stdout + result.stderr

    expect = folder / "statistics" / "expect.hex"
    lines = expect.read_text().splitlines(keepends=True)
    lines[-1] = lines[-1][:-2] + ("0" if lines[-1][-2] != "0" else "1") + "\n"
    expect.write_text("".join(lines))
    result = check(folder)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == f"out of date: {expect}"


# Both levels are checked when no lane count is given
def test_both_levels_checked():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "tests/cases (56 taps)" in result.stdout and "tests/cases/bru_l3 (84 taps)" in result.stdout
