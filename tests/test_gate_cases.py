# -----------------------------------------------------------------------------
# test_gate_cases.py  Verdicts of the gate-level case runner
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from gate_cases import verdict  # noqa: E402

PASSED = "run coefficients: 1 stimulus lines\nFIGURE cycles 100\nBENCH PASS\n- Verilator: $finish at 1ms\n"


def test_a_run_ending_in_bench_pass_passes():
    assert verdict(PASSED) == (True, "BENCH PASS")


@pytest.mark.parametrize("output, reason", [
    (PASSED.replace("FIGURE", "BENCH FAIL segment 0: 1 of 2 reply words received\nFIGURE"),
     "BENCH FAIL segment 0: 1 of 2 reply words received"),
    ("%Error: rtl/bru_long_comp.sv:91: Verilog $stop\n", "%Error: rtl/bru_long_comp.sv:91: Verilog $stop"),
    ("run boundary: 1 stimulus lines\nFIGURE cycles 100\n", "the run did not end in BENCH PASS"),
    ("", "the run did not end in BENCH PASS"),
])
def test_a_failed_or_cut_run_fails(output, reason):
    assert verdict(output) == (False, reason)


# A netlist that does not exist is a run that cannot be made, not a pass
def test_missing_netlist_cannot_run(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gate_cases.py"), "--netlist",
                             str(tmp_path / "none.v"), "--work", str(tmp_path / "work")],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 2
    assert "gate_cases: cannot run: missing files:" in result.stderr
