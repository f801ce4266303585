# -----------------------------------------------------------------------------
# test_bench_l4.py  Bench of bru_l4 on bad cases
# -----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DESIGN = ROOT / "design_bru_l4.json"
LANE_3_OFF = ROOT / "tests" / "cases" / "bench_l4" / "bru_long_comp.sv"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def sram_models():
    folder = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{macro}.v" for macro in MACROS]


def build(work, replacement=None):
    assert shutil.which("verilator"), "verilator is not on the PATH"
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    files = [ROOT / path for path in design["files"]]
    if replacement:
        files = [replacement if path.name == replacement.name else path for path in files]
    sources = sram_models() + [ROOT / "scripts" / "sg13g2_clock_gates.v"] + files
    sources += [ROOT / path for path in bench["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    assert not missing, f"missing files: {missing}"
    defines = [f"-D{name}={value}" for name, value in bench["defines"].items()]

    result = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *defines,
                             "--top-module", bench["top"], "--Mdir", str(work), "-o", "bench"]
                            + [str(path) for path in sources],
                            capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return work / "bench"


@pytest.fixture(scope="module")
def binary(tmp_path_factory):
    return build(tmp_path_factory.mktemp("bench_l4"))


def failures(binary, folder, run):
    result = subprocess.run([str(binary), f"+test={run}"], cwd=folder, capture_output=True, text=True, timeout=300)
    assert "BENCH PASS" not in result.stdout.splitlines(), result.stdout[-3000:]
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH FAIL")]
    assert lines, result.stdout[-3000:]
    return lines


def case_copy(tmp_path, source, run):
    folder = tmp_path / "tests" / "cases" / "bru_l4" / run
    shutil.copytree(source / run, folder)
    return folder


# One bin of the first PRI changed in the expected stream fails on that bin alone
def test_wrong_expected_bin_fails_once(binary, tmp_path):
    expect = case_copy(tmp_path, ROOT / "tests" / "cases" / "bru_l4", "workload") / "expect.hex"
    lines = expect.read_text().splitlines(keepends=True)
    index = next(number for number, line in enumerate(lines) if line.startswith("00"))
    word = int(lines[index][2:10], 16) ^ 1
    lines[index] = f"00{word:08x}\n"
    expect.write_text("".join(lines))

    assert failures(binary, tmp_path, "workload") == [
        f"BENCH FAIL segment 0 PRI 0 word 0: received 0/0/{word ^ 1:08x}, expected 0/0/{word:08x} "
        f"(expected word 0)",
        "BENCH FAIL 1 errors"]


# The cases of bru_l3 expect the ID register of a three-lane block, so bru_l4
# fails each of the five ID reads of the idle run and nothing else
def test_three_lane_cases_fail(binary, tmp_path):
    case_copy(tmp_path, ROOT / "tests" / "cases" / "bru_l3", "idle")
    lines = failures(binary, tmp_path, "idle")
    assert len(lines) == 6 and lines[-1] == "BENCH FAIL 5 errors", "\n".join(lines)
    assert all(" received 1/04" in line and ", expected 1/03" in line for line in lines[:-1]), "\n".join(lines)


# Lane 3 one LSB off in every tap fails the impulse PRI of the coefficients
# run, the fourth, whose bins 37 to 64 carry the taps of lane 3
def test_lane_3_tap_error_fails_the_impulse_pri(tmp_path):
    lines = failures(build(tmp_path / "obj", LANE_3_OFF), ROOT, "coefficients")
    assert any(line.startswith("BENCH FAIL segment 0 PRI 3 word ") for line in lines), "\n".join(lines)
