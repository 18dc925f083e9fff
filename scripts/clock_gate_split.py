# -----------------------------------------------------------------------------
# clock_gate_split.py : clock gate copies for spread-out registers
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from pnr_settings import open_block, plain_name, read_settings, write_block


# SRAM clock pins stay on the gate itself and are not grouped.
def load_pins(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().isBlock()]


def pin_place(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = box.xCenter(), box.yCenter()
    return x, y


def span(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# ---------------------------------------------------------------- groups
# Halve along the longer side until each group is small and compact enough.
def groups(pins, max_pins, max_span, min_pins):
    places = [pin_place(iterm) for iterm in pins]
    if len(pins) < 2 * min_pins or (len(pins) <= max_pins and span(places) <= max_span):
        return [pins]
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    order = sorted(range(len(pins)), key=lambda index: places[index][axis])
    half = len(order) // 2
    lower = [pins[index] for index in order[:half]]
    upper = [pins[index] for index in order[half:]]
    return groups(lower, max_pins, max_span, min_pins) + groups(upper, max_pins, max_span, min_pins)


def centre(pins):
    places = [pin_place(iterm) for iterm in pins]
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


# ---------------------------------------------------------------- split
def split(block, settings):
    import odb

    dbu = block.getDbUnitsPerMicron()
    pattern = settings["clock_gate_pattern"]
    max_pins = settings["clock_gate_registers"]
    max_span = settings["clock_gate_span"] * dbu
    min_pins = settings["clock_gate_least"]
    output_pin = settings["clock_gate_output"]
    gates = [inst for inst in block.getInsts() if re.match(pattern, inst.getMaster().getName())]
    copies = 0
    split_gates = 0
    for gate in gates:
        output = gate.findITerm(output_pin)
        net = output.getNet() if output else None
        if net is None:
            sys.exit(f"clock_gate_split: {plain_name(gate.getName())} has no {output_pin} net")
        parts = groups(load_pins(net), max_pins, max_span, min_pins)
        if len(parts) == 1:
            continue
        split_gates += 1

        # the largest group keeps the gate, which moves to its centre
        parts.sort(key=len, reverse=True)
        x, y = centre(parts[0])
        gate.setLocation(x, y)
        for number, part in enumerate(parts[1:], start=1):
            name = f"{gate.getName()}_part{number}"
            copy = odb.dbInst_create(block, gate.getMaster(), name)
            for iterm in gate.getITerms():
                source = iterm.getNet()
                if iterm.getMTerm().getName() == output_pin or source is None:
                    continue
                copy.findITerm(iterm.getMTerm().getName()).connect(source)
            part_net = odb.dbNet_create(block, f"{net.getName()}_part{number}")
            part_net.setSigType(net.getSigType())
            copy.findITerm(output_pin).connect(part_net)
            for iterm in part:
                iterm.disconnect()
                iterm.connect(part_net)
            copy.setOrient(gate.getOrient())
            x, y = centre(part)
            copy.setLocation(x, y)
            copy.setPlacementStatus("PLACED")
            copies += 1
    print(f"clock_gate_split: {split_gates} of {len(gates)} clock gates split, {copies} copies added")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    settings = read_settings()
    database, block = open_block(arguments.source)
    split(block, settings)
    write_block(database, arguments.target)


if __name__ == "__main__":
    main()
