# -----------------------------------------------------------------------------
# cell_models.py : kit cell models for every threshold voltage
# -----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VT_TAGS = ("R", "L", "SL")
FLOP_DELAY_NS = 0.02


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(os.environ.get("PLATFORM_DIR", Path(flow_home) / "platforms" / "asap7"))


def derive(out_dir):
    """Copies of the kit's RVT models renamed to each threshold voltage."""
    source_dir = platform_dir() / "verilog" / "stdcell"
    sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: FAIL, no RVT cell models in {source_dir}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for vt in VT_TAGS:
        for source in sources:
            text = source.read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)

            # The flop outputs get a small delay. A zero-delay clock tree
            # reaches its leaves in different delta cycles, and a leaf that
            # fires early would otherwise pass new data to a later one.
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({FLOP_DELAY_NS}) (\1, \2);", text)
            path = out_dir / source.name.replace("_RVT_", f"_{vt}VT_")
            path.write_text(text)
            paths.append(path)

    # taps, fillers and decaps have no function
    empty = out_dir / "physical_cells.v"
    lines = []
    for vt in VT_TAGS:
        for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER",
                     "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"):
            lines.append(f"module {cell}_ASAP7_75t_{vt}; endmodule")
    empty.write_text("\n".join(lines) + "\n")
    paths.append(empty)
    return paths


def macro_models():
    paths = sorted((ROOT / "models").glob("*.sv"))
    if not paths:
        sys.exit("cell_models: FAIL, no macro models in models/")
    return paths


def run(command, log, timeout):
    """Runs a tool, keeps its output, and fails on a missing tool or a time-out."""
    if shutil.which(command[0]) is None:
        sys.exit(f"{Path(sys.argv[0]).stem}: FAIL, {command[0]} not found")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode
