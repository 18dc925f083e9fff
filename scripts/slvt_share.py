# -----------------------------------------------------------------------------
# slvt_share.py : SLVT share of the standard cells on a database
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from pnr_settings import open_block

LIMIT_PCT = 28.0
SLVT = re.compile(r"_SL$")

# Physical cells without a logic function are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    if not Path(args.database).exists():
        print(f"slvt_share: FAIL, no database {args.database}")
        sys.exit(1)
    _, block = open_block(args.database)
    counts = Counter()
    area = Counter()
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isCore():
            continue
        name = master.getName()
        if PHYSICAL.match(name) or master.isFiller():
            physical += 1
            continue
        vt = "slvt" if SLVT.search(name) else "other"
        counts[vt] += 1
        area[vt] += master.getWidth() * master.getHeight()

    cells = sum(counts.values())
    if cells == 0:
        print(f"slvt_share: FAIL, no standard cells in {args.database}")
        sys.exit(1)
    share = 100.0 * counts["slvt"] / cells
    area_share = 100.0 * area["slvt"] / sum(area.values())
    print(f"slvt_share: {counts['slvt']} SLVT of {cells} standard cells, {share:.2f}% "
          f"({area_share:.2f}% of their area), {physical} taps, fillers and decaps not counted")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, {share:.2f}% against at most {args.limit:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
