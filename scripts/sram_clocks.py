# -----------------------------------------------------------------------------
# sram_clocks.py : SRAM clock pins off before the tree, on leaves after
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from pnr_settings import open_block, plain_name, read_settings, write_block


def macro_clock_pins(block, pin_name):
    pins = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            iterm = inst.findITerm(pin_name)
            if iterm is None:
                sys.exit(f"sram_clocks: {plain_name(inst.getName())} has no pin {pin_name}")
            pins.append(iterm)
    return pins


# ---------------------------------------------------------------- detach
def detach(block, settings, listing):
    lines = []
    for iterm in macro_clock_pins(block, settings["sram_clock_pin"]):
        net = iterm.getNet()
        if net is None:
            sys.exit(f"sram_clocks: {plain_name(iterm.getInst().getName())} has no clock net")
        lines.append(f"{iterm.getInst().getName()} {net.getName()}")
        iterm.disconnect()
    Path(listing).write_text("\n".join(lines) + "\n")
    print(f"sram_clocks: {len(lines)} SRAM clock pins taken off their nets")


# ---------------------------------------------------------------- attach
def is_tree_buffer(inst, pattern):
    return re.match(pattern, inst.getMaster().getName()) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def leaf_nets(root, pattern, registers):
    """Nets below root, through tree buffers only, that drive registers alone."""
    leaves = []
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        below = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_tree_buffer(inst, pattern):
                below.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
        if below:
            stack.extend(below)
            continue
        loads = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()]
        if net is not root and loads and all(re.match(registers, inst.getMaster().getName()) for inst in loads):
            leaves.append(net)
    return leaves


def attach(block, settings, listing):
    dbu = block.getDbUnitsPerMicron()
    pattern = settings["clock_tree_cell_pattern"]
    registers = settings["register_pattern"]
    limit = settings["sram_leaf_distance"] * dbu
    lines = [line.split() for line in Path(listing).read_text().splitlines() if line.strip()]
    leaves_by_root = {}
    for inst_name, net_name in lines:
        inst = block.findInst(inst_name)
        root = block.findNet(net_name)
        if inst is None or root is None:
            sys.exit(f"sram_clocks: {plain_name(inst_name)} or its net {net_name} is gone")
        iterm = inst.findITerm(settings["sram_clock_pin"])
        if iterm.getNet() is not None:
            sys.exit(f"sram_clocks: {plain_name(inst_name)} clock pin is already on {iterm.getNet().getName()}")
        if net_name not in leaves_by_root:
            leaves_by_root[net_name] = leaf_nets(root, pattern, registers)
        leaves = leaves_by_root[net_name]
        if not leaves:
            sys.exit(f"sram_clocks: no register leaf below {net_name}")

        found, pin_x, pin_y = iterm.getAvgXY()
        if not found:
            box = inst.getBBox()
            pin_x, pin_y = box.xCenter(), box.yCenter()
        ranked = []
        for net in leaves:
            buffer = driver_of(net)
            x, y = buffer.getLocation()
            ranked.append((abs(x - pin_x) + abs(y - pin_y), net.getName(), net, buffer))
        distance, _, net, buffer = min(ranked)
        if distance > limit:
            sys.exit(f"sram_clocks: nearest leaf of {plain_name(inst_name)} is {distance / dbu:.1f} um away")
        iterm.connect(net)
        print(f"sram_clocks: {plain_name(inst_name)} on {plain_name(net.getName())} "
              f"({buffer.getMaster().getName()}, {distance / dbu:.1f} um)")
    print(f"sram_clocks: {len(lines)} SRAM clock pins hung on leaf nets")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("detach", "attach"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--listing", required=True)
    arguments = parser.parse_args()

    settings = read_settings()
    database, block = open_block(arguments.source)
    if arguments.action == "detach":
        detach(block, settings, arguments.listing)
    else:
        attach(block, settings, arguments.listing)
    write_block(database, arguments.target)


if __name__ == "__main__":
    main()
