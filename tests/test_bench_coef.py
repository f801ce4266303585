# -----------------------------------------------------------------------------
# test_bench_coef.py  Bench on the parser of release 1.2
# -----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RELEASED_PARSER = ROOT / "tests" / "cases" / "bench_coef" / "bru_parser.sv"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def sram_models():
    folder = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{macro}.v" for macro in MACROS]


# The long compressor's assertion stops the read-ahead run on this parser, so
# assertions are left out and the bench's own checks are what fails
@pytest.fixture(scope="module")
def binary(tmp_path_factory):
    assert shutil.which("verilator"), "verilator is not on the PATH"
    design = json.loads((ROOT / "design.json").read_text())
    files = [RELEASED_PARSER if Path(path).name == "bru_parser.sv" else ROOT / path for path in design["files"]]
    sources = sram_models() + [ROOT / "scripts" / "sg13g2_clock_gates.v"] + files
    sources += [ROOT / path for path in design["bench"]["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    assert not missing, f"missing files: {missing}"

    work = tmp_path_factory.mktemp("bench_coef")
    result = subprocess.run(["verilator", "--binary", "--timing", "--no-assert", "--timescale", "1ns/1ps", "-j", "4",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
                             "--top-module", design["bench"]["top"], "--Mdir", str(work), "-o", "bench"]
                            + [str(path) for path in sources],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return work / "bench"


def failures(binary, run, folder=ROOT):
    result = subprocess.run([str(binary), f"+test={run}"], cwd=folder, capture_output=True, text=True, timeout=300)
    assert "BENCH PASS" not in result.stdout.splitlines(), result.stdout[-3000:]
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH FAIL")]
    assert lines, result.stdout[-3000:]
    return lines


def replies(run):
    lines = (ROOT / "tests" / "cases" / run / "expect.hex").read_text().splitlines()
    return [line for line in lines if line.startswith("2")]


# The read one cycle ahead of the noise-free long sweep loses its first fetch:
# no COEF_REFUSED, the reply stops one word short, and the closing ID read is
# never answered
def test_read_ahead_of_long_sweep_locks_the_replies(binary):
    lines = failures(binary, "coefficients")
    words = replies("coefficients")
    assert lines[0] == "BENCH FAIL segment 0 PRI 2: status word 02008200 (tlast 1), expected 02009200 with 0 dropped"
    missing = [line for line in lines if "never arrived" in line]
    assert len(missing) == 1, "\n".join(lines)
    assert missing[0].startswith("BENCH FAIL segment 0: ") and f"of {len(words)} reply words received" in missing[0]


# The read one cycle ahead of the bank-swapping PRI start takes words 1 to 27
# from the new inactive bank
def test_read_across_bank_swap_mixes_banks(binary):
    lines = failures(binary, "boundary")
    first = len(replies("boundary")) - 31 + 1
    assert lines[0].startswith(f"BENCH FAIL segment 0 reply {first}: received 0/"), "\n".join(lines)
    assert lines[-1] == "BENCH FAIL 27 errors", "\n".join(lines)


# One reply word more in the expected stream of a run that passes on this
# parser fails on that word alone
def test_reply_that_never_arrives_fails_once(binary, tmp_path):
    cases = tmp_path / "tests" / "cases" / "idle"
    shutil.copytree(ROOT / "tests" / "cases" / "idle", cases)
    expect = cases / "expect.hex"
    count = len(replies("idle"))
    expect.write_text(expect.read_text() + "2100425255\n")

    assert failures(binary, "idle", tmp_path) == [
        f"BENCH FAIL segment 0: {count} of {count + 1} reply words received, "
        f"reply word {count} (2/1/00425255) never arrived",
        "BENCH FAIL 1 errors"]
