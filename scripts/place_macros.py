# -----------------------------------------------------------------------------
# place_macros.py : filter banks and payload macros placed by data flow
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import odb

from pnr_settings import open_block, plain_name, read_settings, write_block


def snap_down(value, grid):
    return (value // grid) * grid


def find_filter_macros(block, settings):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["filter_macro"]:
            continue
        name = plain_name(inst.getName())
        bank = re.search(settings["bank_pattern"], name)
        ways = re.search(settings["ways_pattern"], name)
        if not bank or not ways:
            sys.exit(f"place_macros: no bank or way pair in the name of {name}")
        key = (int(bank.group(1)), 0 if ways.group(1).replace("_", "") == "01" else 1)
        if key in macros:
            sys.exit(f"place_macros: {name} and {macros[key].getName()} both claim bank {key[0]} ways {key[1]}")
        macros[key] = inst
    if len(macros) != 8:
        sys.exit(f"place_macros: found {len(macros)} {settings['filter_macro']} macros, expected 8")
    return macros


def find_payload_macros(block, settings):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["payload_macro"]:
            continue
        name = plain_name(inst.getName())
        if re.search(settings["snoop_payload_pattern"], name):
            role = "snoop"
        elif re.search(settings["request_payload_pattern"], name):
            role = "request"
        else:
            sys.exit(f"place_macros: {name} is neither the snoop nor the request tracker payload")
        if role in macros:
            sys.exit(f"place_macros: two {role} tracker payload macros")
        macros[role] = inst
    if len(macros) != 2:
        sys.exit(f"place_macros: found {len(macros)} {settings['payload_macro']} macros, expected 2")
    return macros


def place(inst, x, y, orient, halo):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    if inst.getHalo() is None:
        odb.dbBox.create(inst, halo, halo, halo, halo)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    settings = read_settings()
    database, block = open_block(args.input)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    scale_x = (core.xMax() - core.xMin()) / (settings["plan_core_width"] * dbu)
    scale_y = (core.yMax() - core.yMin()) / (settings["plan_core_height"] * dbu)
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    row_height = site.getHeight()
    pin_grid = round(0.048 * dbu)
    halo = round(settings["macro_halo"] * dbu)

    # filter rows
    filter_macros = find_filter_macros(block, settings)
    master = filter_macros[(0, 0)].getMaster()
    width = master.getWidth()
    height = master.getHeight()
    channel = round(settings["compare_channel"] * dbu)
    pair_width = 2 * width + channel
    row_east = core.xMin() + round(settings["filter_row_east"] * scale_x * dbu)
    row_west = core.xMin() + snap_down(row_east - 2 * pair_width - core.xMin(), site_width)
    rows = {0: core.yMax() - height, 1: core.yMin()}
    for (bank, half), inst in sorted(filter_macros.items()):
        y = rows[bank // 2]
        x = row_west + (bank % 2) * pair_width
        if half == 0:
            place(inst, x, y, "MY", halo)
        else:
            place(inst, x + width + channel, y, "R0", halo)
        box = inst.getBBox()
        print(f"place_macros: bank {bank} ways {'01' if half == 0 else '23'} {plain_name(inst.getName())} "
              f"at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) {inst.getOrient()}")

    # compare channels
    # Compare logic may sit in the channels, at a density that leaves their
    # tracks to the 256 read-data and write-data wires of the two macros.
    for (bank, half), inst in sorted(filter_macros.items()):
        if half != 0:
            continue
        box = inst.getBBox()
        blockage = odb.dbBlockage.create(block, box.xMax() + halo, box.yMin(),
                                         box.xMax() + channel - halo, box.yMax())
        blockage.setMaxDensity(settings["channel_density"] * 100.0)

    # tracker payloads
    # Both face east, towards the request tracker in the centre band, with
    # their pins on the M4 tracks.
    payload_macros = find_payload_macros(block, settings)
    x_west, x_east = settings["payload_x"]
    for role, plan_y in zip(("snoop", "request"), settings["payload_y"]):
        inst = payload_macros[role]
        master = inst.getMaster()
        east = core.xMin() + round(x_east * scale_x * dbu) - halo
        x = core.xMin() + snap_down(east - master.getWidth() - core.xMin(), site_width)
        y = core.yMin() + snap_down(round(plan_y * scale_y * dbu), 8 * row_height)
        if (y - core.yMin()) % pin_grid or x < core.xMin() + round(x_west * scale_x * dbu):
            sys.exit(f"place_macros: {role} payload macro off its pin grid or zone")
        place(inst, x, y, "MY", halo)
        print(f"place_macros: {role} payload {plain_name(inst.getName())} at ({x / dbu:.3f}, {y / dbu:.3f}) MY")

    write_block(database, args.output)


if __name__ == "__main__":
    main()
