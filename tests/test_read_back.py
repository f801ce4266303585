# -----------------------------------------------------------------------------
# test_read_back.py  View read-back on the relay and its faulty copies
# -----------------------------------------------------------------------------

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "read_back"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "ihp-sg13g2"
CELLS = str(PLATFORM / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")


def read_back(tmp_path, view, *options):
    command = [sys.executable, str(ROOT / "scripts" / "read_back.py"), "--work", str(tmp_path), view, *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def lef(tmp_path, abstract):
    return read_back(tmp_path, "lef", "--tech-lef", str(PLATFORM / "lef" / "sg13g2_tech.lef"),
                     "--cell-lef", str(PLATFORM / "lef" / "sg13g2_stdcell.lef"), "--lef", str(CASES / abstract),
                     "--liberty", CELLS, "--model", str(CASES / "relay.lib"),
                     "--input", "data_i", "--output", "data_o")


def sta(tmp_path, sdc, spef):
    return read_back(tmp_path, "sta", "--netlist", str(CASES / "relay.v"), "--top", "relay",
                     "--sdc", str(CASES / sdc), "--spef", str(CASES / spef), "--liberty", CELLS)


def test_abstract_placed_and_timed(tmp_path):
    status, output = lef(tmp_path, "relay.lef")
    assert status == 0, output
    assert "probe cell legal in the notch" in output
    assert "path through block/data_o to capture/D" in output


def test_abstract_pin_missing_from_model(tmp_path):
    status, output = lef(tmp_path, "relay_renamed_pin.lef")
    assert status == 1
    assert "data_out (abstract only), data_o (model only)" in output


def test_netlist_reads(tmp_path):
    status, output = read_back(tmp_path, "netlist", "--netlist", str(CASES / "relay.v"), "--top", "relay",
                               "--liberty", CELLS)
    assert status == 0, output
    assert "relay: 3 cells" in output


def test_netlist_unknown_cell(tmp_path):
    status, output = read_back(tmp_path, "netlist", "--netlist", str(CASES / "relay_unknown_cell.v"),
                               "--top", "relay", "--liberty", CELLS)
    assert status == 1
    assert "sg13g2_buf_9" in output


def test_timing_views_read(tmp_path):
    status, output = sta(tmp_path, "relay.sdc", "relay.spef")
    assert status == 0, output
    assert "every loaded net annotated" in output


@pytest.mark.parametrize("sdc, spef, reason", [
    ("relay_missing_port.sdc", "relay.spef", "port 'data_out' not found"),
    ("relay_sourced.sdc", "relay.spef", "the SDC sources another file"),
    ("relay.sdc", "relay_missing_net.spef", "loaded nets without parasitics (1): buffer/X"),
])
def test_timing_views_faults(tmp_path, sdc, spef, reason):
    status, output = sta(tmp_path, sdc, spef)
    assert status == 1
    assert reason in output
