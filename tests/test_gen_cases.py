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


def ends_with_register_read(stim):
    """The last line of a stimulus file is a read header of a register."""
    line = [line for line in stim.read_text().splitlines() if not line.startswith("//")][-1]
    control = int(line[3:5], 16)
    data = int(line[5:13], 16)
    return control == 0x19 and data >> 31 == 1 and data & 0xFFF < 0x100


# Every run of both folders ends with a register read, which a locked reply
# engine would leave unanswered. A run ending in a coefficient read does not.
def test_every_run_ends_with_a_register_read(tmp_path):
    folders = [ROOT / "tests" / "cases", ROOT / "tests" / "cases" / "bru_l3"]
    runs = [folder / name for folder in folders for name in ("workload", "short_only", "idle", "reset", "coefficients",
                                                             "settings", "window", "statistics", "solver",
                                                             "boundary", "protocol", "lost")]
    assert [run for run in runs if not ends_with_register_read(run / "stim.hex")] == []

    stim = tmp_path / "stim.hex"
    lines = (ROOT / "tests" / "cases" / "protocol" / "stim.hex").read_text().splitlines(keepends=True)
    stim.write_text("".join(lines[:-1]))
    assert not ends_with_register_read(stim)
