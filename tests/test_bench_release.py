# -----------------------------------------------------------------------------
# test_bench_release.py  Bench check of the test-mode reset release
# -----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bench_release"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def sram_models():
    folder = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [folder / f"{macro}.v" for macro in MACROS]


# The reset run with a synchronizer that ignores test_mode_i must fail on the
# first release in test mode, and on nothing else
def test_release_without_bypass(tmp_path):
    assert shutil.which("verilator"), "verilator is not on the PATH"
    design = json.loads((ROOT / "design.json").read_text())
    files = [CASES / "bru_reset_sync.sv" if Path(path).name == "bru_reset_sync.sv" else ROOT / path
             for path in design["files"]]
    sources = sram_models() + [CASES / "sg13g2_slgcp_1.sv"] + files + [ROOT / path for path in design["bench"]["files"]]
    missing = [str(path) for path in sources if not path.exists()]
    assert not missing, f"missing files: {missing}"

    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
                            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--top-module", design["bench"]["top"],
                            "--Mdir", str(tmp_path), "-o", "bench"] + [str(path) for path in sources],
                           capture_output=True, text=True, timeout=900)
    assert build.returncode == 0, build.stdout[-3000:] + build.stderr[-3000:]

    run = subprocess.run([str(tmp_path / "bench"), "+test=reset"], cwd=ROOT, capture_output=True, text=True, timeout=300)
    failures = [line for line in run.stdout.splitlines() if line.startswith("BENCH FAIL")]
    assert failures, run.stdout[-3000:]
    assert "edges after a release with test_mode_i at 1" in failures[0], "\n".join(failures)
    assert failures[-1] == "BENCH FAIL 1 errors", "\n".join(failures)
