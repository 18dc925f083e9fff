# -----------------------------------------------------------------------------
# slvt_swap.py : database with every third logic cell on SLVT
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from pnr_settings import open_block, write_block

source, target = sys.argv[1], sys.argv[2]
database, block = open_block(source)

swapped = 0
logic = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or not master.isCore() or re.match(r"^(TAPCELL|FILLER|DECAP)", name):
        continue
    logic += 1
    if logic % 3:
        continue
    twin = database.findMaster(re.sub(r"_(L|R)$", "_SL", name))
    if twin is not None and twin.getName() != name:
        inst.swapMaster(twin)
        swapped += 1

print(f"slvt_swap: {swapped} of {logic} logic cells moved to SLVT")
write_block(database, target)
