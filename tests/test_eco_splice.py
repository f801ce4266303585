# -----------------------------------------------------------------------------
# test_eco_splice.py  Splice of patch wiring into a joined DEF
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_splice"


def splice(tmp_path, plan):
    output = tmp_path / "patched.def"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_splice.py"), str(CASES / "joined.def"),
                             str(CASES / "routed.def"), str(CASES / plan), str(output)],
                            capture_output=True, text=True)
    return result, output


def test_whole_and_branch_nets(tmp_path):
    result, output = splice(tmp_path, "nets.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert output.read_text() == (CASES / "expected.def").read_text()


def test_net_missing_from_the_routed_def_fails(tmp_path):
    result, output = splice(tmp_path, "nets_unknown_net.txt")
    assert result.returncode != 0
    assert "missing is not in the joined DEF" in result.stdout + result.stderr
    assert not output.exists()
