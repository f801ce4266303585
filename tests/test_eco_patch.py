# -----------------------------------------------------------------------------
# test_eco_patch.py  Functional patch between two small netlists
# -----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_patch"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2" / "lib" / \
    "sg13g2_stdcell_slow_1p08V_125C.lib"


def run(tmp_path, layout="layout.def"):
    command = [sys.executable, str(ROOT / "scripts" / "eco_patch.py"), str(CASES / "old.v"), str(CASES / "new.v"),
               "--liberty", str(LIBERTY), "--layout", str(CASES / layout),
               "--output", str(tmp_path / "patch.json"), "--tcl", str(tmp_path / "patch.tcl")]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_changed_registers(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    patch = json.loads((tmp_path / "patch.json").read_text())

    # q0 is the same function in other gates, so only q1 and the new q2 change
    assert patch["changed_sinks"] == ["q1$_DFF_P_/D", "q2$_DFF_P_/CLK", "q2$_DFF_P_/D", "q2$_DFF_P_/RESET_B"]
    assert [item["sink"] for item in patch["rewire"]] == ["q1$_DFF_P_/D"]
    assert sorted(cell["master"] for cell in patch["new_cells"].values()) == ["sg13g2_nand2_1", "sg13g2_xor2_1"]
    register = patch["new_registers"][0]
    assert register["inst"] == "q2$_DFF_P_"
    assert register["clock_peers"] == ["q0$_DFF_P_", "q1$_DFF_P_"]

    # The xor reads the register that the layout already holds
    tcl = (tmp_path / "patch.tcl").read_text()
    assert "patch_connect eco_0 A [pin_net {q0$_DFF_P_} Q]" in tcl
    assert "patch_rewire {q1$_DFF_P_} D [patch_net eco_net_0]" in tcl


def test_layout_without_components(tmp_path):
    result = run(tmp_path, layout="empty.def")
    assert result.returncode != 0
    assert "lists no components" in result.stdout + result.stderr
