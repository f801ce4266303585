# -----------------------------------------------------------------------------
# test_bench_lost.py  Bench checks of STATUS_LOST on bad inputs
# -----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bench_lost"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def sram_models():
    folder = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{macro}.v" for macro in MACROS]


def build(work, replacement=None):
    assert shutil.which("verilator"), "verilator is not on the PATH"
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / path for path in design["files"]]
    if replacement is not None:
        files = [replacement if path.name == replacement.name else path for path in files]
    sources = sram_models() + [ROOT / "scripts" / "sg13g2_clock_gates.v"] + files
    sources += [ROOT / path for path in design["bench"]["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    assert not missing, f"missing files: {missing}"

    result = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                             "--top-module", design["bench"]["top"], "--Mdir", str(work), "-o", "bench"]
                            + [str(path) for path in sources],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return work / "bench"


def failures(binary, folder=ROOT):
    run = subprocess.run([str(binary), "+test=lost"], cwd=folder, capture_output=True, text=True, timeout=300)
    assert "BENCH PASS" not in run.stdout.splitlines(), run.stdout[-3000:]
    lines = [line for line in run.stdout.splitlines() if line.startswith("BENCH FAIL")]
    assert lines, run.stdout[-3000:]
    return lines


# A flag that is never set misses both flagged status words. One that is
# never cleared shows in every later status word of the segment, three of them.
@pytest.mark.parametrize("name, count, first", [
    ("flag_never_set", 2, "segment 0 PRI 3: STATUS_LOST is 0 in status word 03000100, but a status word was lost"),
    ("flag_never_cleared", 3, "segment 0 PRI 4: STATUS_LOST is 1 in status word 0404013b, but none was lost"),
])
def test_flag_fault_fails_the_lost_run(tmp_path, name, count, first):
    lines = failures(build(tmp_path, CASES / name / "bru_out.sv"))
    flagged = [line for line in lines if "STATUS_LOST is" in line]
    assert len(flagged) == count and flagged[0].startswith(f"BENCH FAIL {first}"), "\n".join(lines)


# An expected status word without its flag fails on that word alone, while
# the bench's own rule, from the lost status words listed, still holds
def test_wrong_expected_word_fails_once(tmp_path):
    binary = build(tmp_path / "build")
    cases = tmp_path / "tests" / "cases" / "lost"
    shutil.copytree(ROOT / "tests" / "cases" / "lost", cases)
    expect = cases / "expect.hex"
    text = expect.read_text()
    assert text.count("\n1103040100\n") == 1
    expect.write_text(text.replace("\n1103040100\n", "\n1103000100\n"))

    lines = failures(binary, tmp_path)
    assert lines == ["BENCH FAIL segment 0 PRI 3: status word 03040100 (tlast 1), expected 03000100 with 0 dropped",
                     "BENCH FAIL 1 errors"]
