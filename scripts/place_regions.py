# -----------------------------------------------------------------------------
# place_regions.py : the snoop tracker's CAM in one region for global placement
# -----------------------------------------------------------------------------
# The CAM is its row registers, the compare logic that their outputs feed up to
# the next registers, the registers that hold the match results, and the
# registers whose every load is in that logic (the search address copies). The
# plan's floorplan section derives the region. Global placement keeps these
# cells inside it, and other cells outside it; the placement stage removes the
# region after global placement.

import argparse
import re
import sys

import odb

from pnr_settings import open_block, read_settings, write_block

REGISTER = re.compile(r"^(SDFH|DFFH|ICG)")
CONE_DEPTH = 10
BROADCAST = 80


def is_register(inst):
    return bool(REGISTER.match(inst.getMaster().getName()))


def loads(inst):
    found = []
    for term in inst.getITerms():
        if not term.isOutputSignal() or term.getNet() is None:
            continue
        net = term.getNet()
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        found.append((net, [load for load in net.getITerms() if not load.isOutputSignal()]))
    return found


def cam_cells(block, seed_pattern, hold_pattern):
    seeds = [inst for inst in block.getInsts() if seed_pattern.match(inst.getName()) and is_register(inst)]
    members = {inst.getId(): inst for inst in seeds}
    holds = {}
    front = list(seeds)
    for _ in range(CONE_DEPTH):
        if not front:
            break
        following = []
        for inst in front:
            for net, terms in loads(inst):
                # Nets wider than a broadcast (resets, enables) lead out of the CAM.
                if len(terms) > BROADCAST:
                    continue
                for term in terms:
                    load = term.getInst()
                    if load.getId() in members or load.getMaster().isBlock():
                        continue
                    if is_register(load):
                        if hold_pattern.match(load.getName()):
                            holds[load.getId()] = load
                        continue
                    members[load.getId()] = load
                    following.append(load)
        front = following
    members.update(holds)
    copies = 0
    for inst in block.getInsts():
        if inst.getId() in members or not is_register(inst):
            continue
        targets = [term.getInst().getId() for _, terms in loads(inst) for term in terms]
        if targets and all(target in members for target in targets):
            members[inst.getId()] = inst
            copies += 1
    return list(members.values()), len(seeds), len(holds), copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--settings", help="settings file in place of the flow's")
    args = parser.parse_args()

    settings = read_settings(args.settings) if args.settings else read_settings()
    database, block = open_block(args.input)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()

    members, seeds, holds, copies = cam_cells(block, re.compile(settings["cam_seed_pattern"]),
                                              re.compile(settings["cam_hold_pattern"]))
    if seeds != settings["cam_rows"]:
        print(f"place_regions: FAIL, {seeds} CAM row registers match the pattern, expected {settings['cam_rows']}")
        sys.exit(1)

    # The box snaps to sites and rows inside the core.
    x0, y0, x1, y1 = settings["cam_region"]
    left = core.xMin() + round((x0 * dbu - core.xMin()) / site.getWidth()) * site.getWidth()
    right = core.xMin() + round((x1 * dbu - core.xMin()) / site.getWidth()) * site.getWidth()
    bottom = core.yMin() + round((y0 * dbu - core.yMin()) / site.getHeight()) * site.getHeight()
    top = core.yMin() + round((y1 * dbu - core.yMin()) / site.getHeight()) * site.getHeight()
    if left < core.xMin() or bottom < core.yMin() or right > core.xMax() or top > core.yMax():
        print("place_regions: FAIL, the CAM region leaves the core")
        sys.exit(1)
    blocked = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            other = inst.getBBox()
            blocked += max(0, min(right, other.xMax()) - max(left, other.xMin())) * \
                       max(0, min(top, other.yMax()) - max(bottom, other.yMin()))
    free = (right - left) * (top - bottom) - blocked
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members)
    share = area / free if free > 0 else 1.0

    region = odb.dbRegion_create(block, "region_cam")
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, left, bottom, right, top)
    group = odb.dbGroup_create(region, "group_cam")
    for inst in members:
        group.addInst(inst)
    print(f"place_regions: snoop CAM {len(members)} cells ({seeds} row registers, {holds} match registers, "
          f"{copies} search copies), {area / dbu / dbu:.0f} um2 in ({left / dbu:.2f} {bottom / dbu:.2f}) to "
          f"({right / dbu:.2f} {top / dbu:.2f}) um, {free / dbu / dbu:.0f} um2 free, {100 * share:.1f}% filled")
    if share > settings["cam_region_fill"]:
        print(f"place_regions: FAIL, the CAM region is filled above {100 * settings['cam_region_fill']:.0f}%")
        sys.exit(1)

    # Hard keep-out in the CAM's exit gap, kept to the end of the flow.
    x0, y0, x1, y1 = (round(value * dbu) for value in settings["cam_exit_keepout"])
    odb.dbBlockage.create(block, x0, y0, x1, y1)
    print(f"place_regions: keep-out ({x0 / dbu:.2f} {y0 / dbu:.2f}) to ({x1 / dbu:.2f} {y1 / dbu:.2f}) um")
    write_block(database, args.output)


if __name__ == "__main__":
    main()
