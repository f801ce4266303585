# -----------------------------------------------------------------------------
# test_gen_cases.py  Case check of the derivatives' folders
# -----------------------------------------------------------------------------

import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


RUNS = ("workload", "short_only", "idle", "reset", "coefficients", "settings", "window", "statistics", "solver",
        "boundary", "protocol", "lost")


def check(folder, lanes):
    return subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--lanes", str(lanes), "--out",
                           str(folder), "--check"], capture_output=True, text=True, timeout=300)


# A copy of the committed cases is current, and one changed word makes it stale
@pytest.mark.parametrize("level, lanes", [("bru_l3", 3), ("bru_l4", 4)])
def test_altered_case_is_stale(tmp_path, level, lanes):
    folder = tmp_path / level
    shutil.copytree(ROOT / "tests" / "cases" / level, folder)
    result = check(folder, lanes)
    assert result.returncode == 0, result.stdout + result.stderr

    expect = folder / "statistics" / "expect.hex"
    lines = expect.read_text().splitlines(keepends=True)
    lines[-1] = lines[-1][:-2] + ("0" if lines[-1][-2] != "0" else "1") + "\n"
    expect.write_text("".join(lines))
    result = check(folder, lanes)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == f"out of date: {expect}"


# Every level is checked when no lane count is given
def test_every_level_checked():
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    for folder in ("tests/cases (56 taps)", "tests/cases/bru_l3 (84 taps)", "tests/cases/bru_l4 (112 taps)"):
        assert folder in result.stdout, result.stdout


def ends_with_register_read(stim):
    """The last line of a stimulus file is a read header of a register."""
    line = [line for line in stim.read_text().splitlines() if not line.startswith("//")][-1]
    control = int(line[3:5], 16)
    data = int(line[5:13], 16)
    return control == 0x19 and data >> 31 == 1 and data & 0xFFF < 0x100


# Every run of every folder ends with a register read, which a locked reply
# engine would leave unanswered. A run ending in a coefficient read does not.
def test_every_run_ends_with_a_register_read(tmp_path):
    folders = [ROOT / "tests" / "cases", ROOT / "tests" / "cases" / "bru_l3", ROOT / "tests" / "cases" / "bru_l4"]
    runs = [folder / name for folder in folders for name in RUNS]
    assert [run for run in runs if not ends_with_register_read(run / "stim.hex")] == []

    stim = tmp_path / "stim.hex"
    lines = (ROOT / "tests" / "cases" / "protocol" / "stim.hex").read_text().splitlines(keepends=True)
    stim.write_text("".join(lines[:-1]))
    assert not ends_with_register_read(stim)


def taps_read(folder, lanes):
    """How often each coefficient address with a tap is read, over every run of a folder."""
    count = Counter()
    for name in RUNS:
        for line in (folder / name / "stim.hex").read_text().splitlines():
            if line.startswith("//") or int(line[3:5], 16) != 0x19:
                continue
            data = int(line[5:13], 16)
            if data >> 31:
                first = data & 0xFFF
                count.update(range(first, first + ((data >> 16) & 0xFF) + 1))
    return {address: count[address] for address in range(0x100, 0x100 + 32 * lanes) if address & 31 < 28}


# At four lanes both banks are read back whole, lane 3 included. The
# coefficients run reads bank 1 and the boundary run bank 0, so every tap
# address is read at least twice. The bru_l3 cases read some taps only once.
def test_every_tap_read_back_at_four_lanes():
    count = taps_read(ROOT / "tests" / "cases" / "bru_l4", 4)
    assert len(count) == 112
    assert [address for address, reads in count.items() if reads < 2] == []
    assert min(taps_read(ROOT / "tests" / "cases" / "bru_l3", 3).values()) < 2


def commands(folder, code):
    """Arguments of the bench commands of one code, over every run of a folder."""
    found = []
    for name in RUNS:
        for line in (folder / name / "stim.hex").read_text().splitlines():
            if not line.startswith("//") and int(line[3:5], 16) == 0xFF and int(line[11:13], 16) == code:
                found.append(int(line[5:11], 16))
    return found


# Every level checks four sweep starts at tready, each to take its slot in
# the cycle after its acceptance, and places three resets between clock
# edges: 0.8 ns after an edge twice, 300 ps before the next edge once
@pytest.mark.parametrize("folder", ["", "bru_l3", "bru_l4"])
def test_slot_starts_and_placed_resets(folder):
    cases = ROOT / "tests" / "cases" / folder
    assert commands(cases, 0x07) == [1, 1, 1, 1]
    placed = sorted((argument >> 16, argument & 0xFFFF) for argument in commands(cases, 0x08))
    assert placed == [(0, 800), (0, 800), (1, 0x10000 - 300)]
