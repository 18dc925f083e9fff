# -----------------------------------------------------------------------------
# place_regions.py : unit regions for global placement
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

import odb

from pnr_settings import open_block, read_settings, write_block
from units import PHYSICAL, label_cells


def compare_channels(block, settings):
    """The gap between the two macros of each filter bank, inside the halos."""
    dbu = block.getDbUnitsPerMicron()
    halo = round(settings["macro_halo"] * dbu)
    macros = sorted((inst.getBBox().yMin(), inst.getBBox().xMin(), inst.getBBox().xMax(), inst.getBBox().yMax())
                    for inst in block.getInsts() if inst.getMaster().getName() == settings["filter_macro"])
    boxes = []
    for (bottom, left, right, top), (other_bottom, other_left, _, _) in zip(macros, macros[1:]):
        gap = other_left - right
        if other_bottom == bottom and 2 * halo < gap <= round(settings["compare_channel"] * 1.5 * dbu):
            boxes.append((right + halo, bottom, other_left - halo, top))
    return boxes


def region_name(label, settings):
    """Slices of the trackers' address bits share one column of the array."""
    unit, _, index = label.partition("/")
    if index:
        return f"slice{index}"
    joins = settings.get("region_joins", [])
    return dict(zip(joins[0::2], joins[1::2])).get(unit, unit)


def blocked_area(block, box):
    left, bottom, right, top = box
    blocked = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            other = inst.getBBox()
            width = max(0, min(right, other.xMax()) - max(left, other.xMin()))
            height = max(0, min(top, other.yMax()) - max(bottom, other.yMin()))
            blocked += width * height
    return blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    settings = read_settings()
    database, block = open_block(args.input)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    scale_x = core.dx() / (settings["plan_core_width"] * dbu)
    scale_y = core.dy() / (settings["plan_core_height"] * dbu)
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()

    def plan_box(numbers):
        x1, y1, x2, y2 = numbers
        left, right = (core.xMin() + round(value * scale_x * dbu / site_width) * site_width for value in (x1, x2))
        bottom, top = (core.yMin() + round(value * scale_y * dbu / row_height) * row_height for value in (y1, y2))
        return left, bottom, min(right, core.xMax()), min(top, core.yMax())

    # ---------------------------------------------------------------- members
    slices = {}
    if settings.get("slice_units"):
        pattern = re.compile(settings["slice_pattern"])
        slices = {unit: (pattern, settings["slice_bits"], settings["slice_width"]) for unit in settings["slice_units"]}
    labels = label_cells(block, slices)
    members = defaultdict(list)
    for inst in block.getInsts():
        label = labels.get(inst.getId())
        if label is None or inst.isFixed() or PHYSICAL.match(inst.getMaster().getName()):
            continue
        members[region_name(label, settings)].append(inst)

    def cell_area(name):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in members[name])

    # ---------------------------------------------------------------- boxes
    # The trackers and their address slices share one array. Each column gets
    # a width in proportion to its cells and macros, with the request tracker
    # at the link side and the snoop tracker at the filter side.
    boxes = {}
    for name in settings["region_units"]:
        boxes[name] = [plan_box(settings[f"region_{name}"][index:index + 4])
                       for index in range(0, len(settings[f"region_{name}"]), 4)]
    boxes[settings["region_channels"]] += compare_channels(block, settings)
    if settings.get("array_columns"):
        left, bottom, right, top = plan_box(settings["array_box"])
        columns = settings["array_columns"]
        macro_area = Counter()
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and left <= inst.getBBox().xMin() < right:
                label = labels.get(inst.getId(), "")
                macro_area[region_name(label, settings)] += inst.getMaster().getWidth() * inst.getMaster().getHeight()
        needs = [cell_area(name) + macro_area[name] / settings["place_density"] for name in columns]
        edge = left
        for name, need in zip(columns, needs):
            width = (right - left) * need / sum(needs)
            column_right = right if name == columns[-1] else edge + round(width / site_width) * site_width
            boxes[name] = [(edge, bottom, column_right, top)]
            edge = column_right

    # ---------------------------------------------------------------- regions
    failed = False
    for name, region_boxes in boxes.items():
        free = sum((box[2] - box[0]) * (box[3] - box[1]) - blocked_area(block, box) for box in region_boxes)
        share = cell_area(name) / free if free > 0 else 1.0
        region = odb.dbRegion_create(block, f"region_{name}")
        region.setRegionType("EXCLUSIVE")
        for box in region_boxes:
            odb.dbBox_create(region, *box)
            print(f"place_regions: {name:8} box ({box[0] / dbu:.2f} {box[1] / dbu:.2f}) to "
                  f"({box[2] / dbu:.2f} {box[3] / dbu:.2f}) um")
        group = odb.dbGroup_create(region, f"group_{name}")
        for inst in members[name]:
            group.addInst(inst)
        print(f"place_regions: {name:8} {len(members[name])} cells, {cell_area(name) / dbu / dbu:.0f} of "
              f"{free / dbu / dbu:.0f} um2, {100 * share:.1f}%")
        if share > settings["place_density"]:
            print(f"place_regions: FAIL, region {name} is filled above the placement density")
            failed = True

    outside = sum(len(insts) for name, insts in members.items() if name not in boxes)
    print(f"place_regions: {outside} cells of other units placed outside the regions")
    if failed:
        sys.exit(1)
    write_block(database, args.output)


if __name__ == "__main__":
    main()
