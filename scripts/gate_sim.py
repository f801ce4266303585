# -----------------------------------------------------------------------------
# gate_sim.py  Cell and macro models for gate-level simulation
# -----------------------------------------------------------------------------

import hashlib
import os
import shutil
import subprocess
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"


class SimulationError(Exception):
    pass


def cell_models(work):
    """Zero-delay models of every kit cell, built by Yosys from Liberty."""
    if not CELL_LIBERTY.exists():
        raise SimulationError(f"missing {CELL_LIBERTY} (is PDK_ROOT set?)")
    if shutil.which("yosys") is None:
        raise SimulationError("yosys is not on the PATH")
    stamp = hashlib.sha256(CELL_LIBERTY.read_bytes()).hexdigest()[:16]
    models = Path(work) / f"sg13g2_cells_{stamp}.v"
    if not models.exists():
        Path(work).mkdir(parents=True, exist_ok=True)
        partial = models.with_suffix(".partial")
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
                                 f"write_verilog -noattr {partial}"], capture_output=True, text=True, timeout=300)
        if result.returncode != 0 or not partial.exists():
            raise SimulationError(f"yosys could not model the cells:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
        partial.rename(models)
    return [models, SCRIPTS / "sg13g2_clock_gates.v"]


def macro_models():
    """The kit's SRAM models; compile them with FUNCTIONAL defined."""
    core = SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if not core.exists():
        raise SimulationError(f"missing {core}")
    return [core] + sorted(path for path in SRAM_MODELS.glob("RM_IHPSG13_1P_*_bm_bist.v") if path != core)
