# -----------------------------------------------------------------------------
# crossing_table.py : nets across vertical cuts by unit pair
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

from pnr_settings import open_block
from units import PHYSICAL, SKIP_NETS, label_cells, port_unit

# ---------------------------------------------------------------- crossings
def net_points(net, labels, dbu):
    points = []
    for term in net.getITerms():
        inst = term.getInst()
        if PHYSICAL.match(inst.getMaster().getName()):
            continue
        found, x, y = term.getAvgXY()
        if not found:
            x, y = inst.getLocation()
        unit = labels.get(inst.getId(), "top")
        points.append((x / dbu, unit, term.isOutputSignal()))
    for term in net.getBTerms():
        found, x, y = term.getFirstPinLocation()
        if found:
            points.append((x / dbu, port_unit(term.getName()), term.getIoType() == "INPUT"))
    return points


def crossings(block, labels, cuts):
    dbu = block.getDbUnitsPerMicron()
    table = {cut: Counter() for cut in cuts}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() in SKIP_NETS:
            continue
        points = net_points(net, labels, dbu)
        drivers = [point for point in points if point[2]]
        if len(points) < 2 or not drivers:
            continue
        source_x, source_unit, _ = drivers[0]
        for cut in cuts:
            far = [unit for x, unit, output in points if not output and (x - cut) * (source_x - cut) < 0]
            if not far:
                continue
            sink_unit = Counter(far).most_common(1)[0][0]
            table[cut][tuple(sorted((source_unit, sink_unit)))] += 1
    return table


def unit_spread(block, labels):
    dbu = block.getDbUnitsPerMicron()
    places = defaultdict(list)
    areas = Counter()
    for inst in block.getInsts():
        unit = labels.get(inst.getId())
        master = inst.getMaster()
        if unit is None or master.isBlock():
            continue
        x, y = inst.getLocation()
        places[unit].append((x / dbu, y / dbu))
        areas[unit] += master.getWidth() * master.getHeight() / dbu / dbu
    rows = []
    for unit, points in sorted(places.items(), key=lambda item: -len(item[1])):
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        pick = lambda values, share: values[min(len(values) - 1, int(share * len(values)))]
        rows.append((unit, len(points), areas[unit], pick(xs, 0.1), pick(xs, 0.5), pick(xs, 0.9),
                     pick(ys, 0.1), pick(ys, 0.5), pick(ys, 0.9)))
    return rows


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--pairs", type=int, default=6)
    parser.add_argument("--output")
    args = parser.parse_args()

    if not Path(args.database).exists():
        print(f"crossing_table: FAIL, no database {args.database}")
        sys.exit(1)
    _, block = open_block(args.database)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    placed = sum(1 for inst in block.getInsts() if inst.isPlaced())
    if placed == 0:
        print(f"crossing_table: FAIL, {args.database} holds no placed cells")
        sys.exit(1)

    labels = label_cells(block)
    cuts = [args.step * index for index in range(1, int(core.xMax() / dbu / args.step) + 1)
            if args.step * index > core.xMin() / dbu]
    table = crossings(block, labels, cuts)

    lines = [f"crossing table of {args.database}", "",
             "unit placement (um, 10th, 50th and 90th percentile)", "",
             f"{'unit':10} {'cells':>7} {'um2':>7} {'x10':>6} {'x50':>6} {'x90':>6} {'y10':>6} {'y50':>6} {'y90':>6}"]
    for row in unit_spread(block, labels):
        lines.append(f"{row[0]:10} {row[1]:7d} {row[2]:7.0f} " + " ".join(f"{value:6.1f}" for value in row[3:]))
    lines += ["", f"nets across each vertical cut, with the {args.pairs} largest unit pairs", "",
              f"{'x (um)':>7} {'nets':>6}  pairs"]
    for cut in cuts:
        counts = table[cut]
        pairs = ", ".join(f"{a}-{b} {count}" for (a, b), count in counts.most_common(args.pairs))
        lines.append(f"{cut:7.0f} {sum(counts.values()):6d}  {pairs}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
