# -----------------------------------------------------------------------------
# check_floorplan.py : placed design held to the floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

from pnr_settings import SETTINGS, open_block, plain_name, read_settings

# ---------------------------------------------------------------- targets
UTILIZATION = (0.52, 0.01)
ASPECT_RATIO = (1.5, 0.02)
DIE_AREA_UM2 = (38300.0, 39100.0)
DIE_ASPECT = (1.49, 1.51)
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYER = "M9"
CHAINS = {"clk": 15, "hclk": 1}
EDGES = {"west": ("d2h_", "h2d_"), "east": ("fab_",), "south": ("ahb_", "scan_", "test_mode")}
SOUTHWEST = ("clk", "hclk", "rst_n", "hrst_n")
FILTER_MACROS = 8
PAYLOAD_MACROS = 2


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        return condition


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------- settings
def check_settings(check, settings):
    check.expect(abs(settings.get("utilization", 0) - UTILIZATION[0]) < 1e-9,
                 f"settings: utilization {settings.get('utilization')} is not {UTILIZATION[0]}")
    check.expect(abs(settings.get("aspect_ratio", 0) - ASPECT_RATIO[0]) < 1e-9,
                 f"settings: aspect ratio {settings.get('aspect_ratio')} is not {ASPECT_RATIO[0]}")
    die = settings.get("die_size", [])
    core = settings.get("core_box", [])
    if check.expect(len(die) == 2 and len(core) == 4, "settings: the die and core are not fixed numbers"):
        area = die[0] * die[1]
        check.expect(DIE_AREA_UM2[0] <= area <= DIE_AREA_UM2[1],
                     f"settings: die area {area:.1f} um2 outside {DIE_AREA_UM2[0]:.0f} to {DIE_AREA_UM2[1]:.0f}")
        check.expect(DIE_ASPECT[0] <= die[0] / die[1] <= DIE_ASPECT[1],
                     f"settings: die aspect {die[0] / die[1]:.4f} outside {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")
        check.expect(0 < core[0] < core[2] <= die[0] and 0 < core[1] < core[3] <= die[1],
                     f"settings: core {core} not inside the die {die}")
    lowest = layer_number(str(settings.get("min_routing_layer")))
    highest = layer_number(str(settings.get("max_routing_layer")))
    check.expect(lowest is not None and lowest >= layer_number(SIGNAL_LAYERS[0]),
                 f"settings: lowest signal layer {settings.get('min_routing_layer')} is below {SIGNAL_LAYERS[0]}")
    check.expect(highest == layer_number(SIGNAL_LAYERS[1]),
                 f"settings: highest signal layer {settings.get('max_routing_layer')} is not {SIGNAL_LAYERS[1]}")
    clock_layer = layer_number(str(settings.get("min_clock_layer")))
    check.expect(clock_layer is not None and lowest is not None and clock_layer >= lowest,
                 f"settings: clock layers start below the signal layers")
    check.expect(settings.get("max_supply_layer") == SUPPLY_LAYER and settings.get("power_pin_layer") == SUPPLY_LAYER,
                 f"settings: the supply does not reach {SUPPLY_LAYER}")
    for layer in ("side_pin_layers", "south_pin_layer"):
        names = settings.get(layer)
        names = names if isinstance(names, list) else [names]
        check.expect(all(layer_number(str(name)) is not None and layer_number(str(name)) <= highest
                         for name in names), f"settings: pin layers {names} above the signal layers")
    domains = settings.get("scan_domains", [])
    plan = {domains[index]: int(domains[index + 1]) for index in range(0, len(domains) - 1, 2)}
    check.expect(plan == CHAINS and settings.get("scan_chains") == sum(CHAINS.values()),
                 f"settings: scan chains {settings.get('scan_chains')} by clock {plan}, expected {CHAINS}")
    for side, prefixes in EDGES.items():
        check.expect(tuple(settings.get(f"{side}_prefixes", [])) == prefixes,
                     f"settings: {side} edge prefixes {settings.get(side + '_prefixes')}, expected {list(prefixes)}")
    check.expect(tuple(settings.get("southwest_pins", [])) == SOUTHWEST,
                 f"settings: south-west pins {settings.get('southwest_pins')}")
    check.expect(settings.get("macro_halo", 0) > 0 and settings.get("row_halo", [0])[0] > 0,
                 "settings: macros have no halo")
    check.expect(0 < settings.get("channel_density", 0) < 1, "settings: compare channels have no density limit")


# ---------------------------------------------------------------- outline
def check_outline(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check.expect(abs(aspect - ASPECT_RATIO[0]) <= ASPECT_RATIO[1], f"outline: aspect ratio {aspect:.3f}")
    fixed_die = [round(value * dbu) for value in settings.get("die_size", [])]
    fixed_core = [round(value * dbu) for value in settings.get("core_box", [])]
    check.expect([die.xMin(), die.yMin(), die.xMax(), die.yMax()] == [0, 0] + fixed_die,
                 f"outline: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um is not the fixed "
                 f"{settings.get('die_size')}")
    check.expect([core.xMin(), core.yMin(), core.xMax(), core.yMax()] == fixed_core,
                 f"outline: core ({core.xMin() / dbu:.3f} {core.yMin() / dbu:.3f} {core.xMax() / dbu:.3f} "
                 f"{core.yMax() / dbu:.3f}) is not the fixed {settings.get('core_box')}")
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_SPACER",):
            continue
        if master.getName().startswith(("DECAP", "FILLER")):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = used / (core.dx() * core.dy())
    check.expect(abs(utilization - UTILIZATION[0]) <= UTILIZATION[1] + 1e-9,
                 f"outline: utilization {100 * utilization:.2f}% outside {100 * UTILIZATION[0]:.0f} +- "
                 f"{100 * UTILIZATION[1]:.0f}%")
    print(f"check_floorplan: die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, aspect {aspect:.4f}, "
          f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, utilization {100 * utilization:.2f}%")


# ---------------------------------------------------------------- macros
def check_macros(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = block.getDataBase().getTech().getManufacturingGrid()
    filters = {}
    payloads = []
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = plain_name(inst.getName())
        box = inst.getBBox()
        boxes.append((name, box, inst))
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} not fixed")
        check.expect(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                     and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"macro {name} outside the core")
        check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"macro {name} off the manufacturing grid")
        halo = inst.getHalo()
        check.expect(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0,
                     f"macro {name} has no halo")
        if master.getName() == settings["filter_macro"]:
            bank = re.search(settings["bank_pattern"], name)
            ways = re.search(settings["ways_pattern"], name)
            if check.expect(bank and ways, f"macro {name}: bank or way pair not in its name"):
                filters[(int(bank.group(1)), ways.group(1).replace("_", ""))] = inst
        elif master.getName() == settings["payload_macro"]:
            payloads.append(inst)
        else:
            check.failures.append(f"macro {name}: unlisted shape {master.getName()}")

    for index, (name, box, _) in enumerate(boxes):
        for other, other_box, _ in boxes[index + 1:]:
            overlap = (min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin())
                       and min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()))
            check.expect(not overlap, f"macros {name} and {other} overlap")

    check.expect(len(filters) == FILTER_MACROS, f"macros: {len(filters)} filter macros, expected {FILTER_MACROS}")
    check.expect(len(payloads) == PAYLOAD_MACROS, f"macros: {len(payloads)} payload macros, expected {PAYLOAD_MACROS}")
    channel = round(settings["compare_channel"] * dbu)
    for bank in range(4):
        left = filters.get((bank, "01"))
        right = filters.get((bank, "23"))
        if left is None or right is None:
            continue
        check.expect(left.getOrient() == "MY", f"bank {bank}: ways 0-1 macro is {left.getOrient()}, not MY")
        check.expect(right.getOrient() == "R0", f"bank {bank}: ways 2-3 macro is {right.getOrient()}, not R0")
        gap = right.getBBox().xMin() - left.getBBox().xMax()
        check.expect(gap == channel, f"bank {bank}: compare channel {gap / dbu:.3f} um, expected {channel / dbu} um")
        north = bank < 2
        edge_ok = (left.getBBox().yMax() == core.yMax()) if north else (left.getBBox().yMin() == core.yMin())
        check.expect(edge_ok and left.getBBox().yMin() == right.getBBox().yMin(),
                     f"bank {bank}: not flush with the core's {'north' if north else 'south'} edge")
    for west, east in ((0, 1), (2, 3)):
        if (west, "23") in filters and (east, "01") in filters:
            check.expect(filters[(west, "23")].getBBox().xMax() == filters[(east, "01")].getBBox().xMin(),
                         f"banks {west} and {east}: backs do not abut")
    scale = core.dx() / (settings["plan_core_width"] * dbu)
    low, high = (core.xMin() + round(value * scale * dbu) for value in settings["payload_x"])
    for inst in payloads:
        box = inst.getBBox()
        check.expect(low <= box.xMin() and box.xMax() <= high, f"payload {plain_name(inst.getName())} outside its zone")
        check.expect(inst.getOrient() == "MY", f"payload {plain_name(inst.getName())} does not face east")

    # rows stay out of every macro and its halo
    for row in block.getRows():
        row_box = row.getBBox()
        for name, box, inst in boxes:
            halo = inst.getHalo()
            margin = min(halo.xMin(), halo.yMin()) if halo else 0
            overlap = (min(row_box.xMax(), box.xMax() + margin) > max(row_box.xMin(), box.xMin() - margin)
                       and min(row_box.yMax(), box.yMax() + margin) > max(row_box.yMin(), box.yMin() - margin))
            if overlap:
                check.failures.append(f"row {row.getName()} runs into the keep-out of {name}")
                break


# ---------------------------------------------------------------- pins
def check_pins(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    side_layers = set(settings["side_pin_layers"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not check.expect(pins, f"pin {name} not placed"):
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        if name in SOUTHWEST:
            check.expect(box.yMin() == die.yMin() and box.xMin() < core.xMin() + round(5 * dbu),
                         f"pin {name} not at the south edge's west end")
            continue
        side = next((edge for edge, prefixes in EDGES.items() if name.startswith(prefixes)), None)
        if not check.expect(side is not None, f"pin {name} belongs to no edge"):
            continue
        if side == "west":
            check.expect(box.xMin() == die.xMin() and layer in side_layers, f"pin {name} not on the west edge")
        elif side == "east":
            check.expect(box.xMax() == die.xMax() and layer in side_layers, f"pin {name} not on the east edge")
        else:
            check.expect(box.yMin() == die.yMin() and layer == settings["south_pin_layer"],
                         f"pin {name} not on the south edge")

    # each data bit enters and leaves at one height
    crooked = 0
    for pair in settings["data_pairs"]:
        west, east = pair.split(":")
        for bit in range(4096):
            west_term = block.findBTerm(f"{west}[{bit}]")
            east_term = block.findBTerm(f"{east}[{bit}]")
            if west_term is None or east_term is None:
                break
            west_pins = list(west_term.getBPins())
            east_pins = list(east_term.getBPins())
            if west_pins and east_pins and west_pins[0].getBBox().yCenter() != east_pins[0].getBBox().yCenter():
                crooked += 1
    check.expect(crooked == 0, f"pins: {crooked} data bits leave at another height than they enter")


# ---------------------------------------------------------------- scan
def passes_through(inst):
    """Buffer or inverter: one input, one output."""
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isBlock()


def reached_pins(net, pin_name):
    """Pins of a name that a net reaches through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin_name and inst.getMaster().getName().startswith("SDF"):
                found.append(inst)
            elif passes_through(inst) and not inst.getMaster().getName().startswith(("SDF", "DFF")):
                stack.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return found


def source_of(net):
    """Port or flop that drives a net through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith(("SDF", "DFF")):
            return inst
        if not passes_through(inst):
            return None
        net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()
                   and iterm.getSigType() not in ("POWER", "GROUND"))
    return None


def check_scan(check, block, settings, chains_path):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from scan_stitch import Netlist

    netlist = Netlist(block, settings["async_ports"])
    stages = netlist.synchronizers()
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    for inst in plain_flops:
        check.expect(inst.getName() in stages, f"flop {plain_name(inst.getName())} is not scanned")
    enable = settings["scan_enable_port"]
    wrong_enable = [inst for inst in scan_flops
                    if source_of(next(i for i in inst.getITerms() if i.getMTerm().getName() == "SE").getNet()) != enable]
    check.expect(not wrong_enable, f"scan: {len(wrong_enable)} scan flops without {enable} on SE")

    in_chain = set()
    lengths = defaultdict(list)
    for chain in range(settings["scan_chains"]):
        port = block.findBTerm(f"{settings['scan_in_port']}[{chain}]")
        out_port = block.findBTerm(f"{settings['scan_out_port']}[{chain}]")
        if not check.expect(port and out_port and port.getNet(), f"chain {chain}: scan ports missing"):
            continue
        last = source_of(out_port.getNet())
        net = port.getNet()
        order = []
        while True:
            targets = reached_pins(net, "SI")
            if not targets:
                break
            if not check.expect(len(targets) == 1, f"chain {chain}: forks after {len(order)} flops"):
                break
            inst = targets[0]
            if not check.expect(inst.getName() not in in_chain, f"chain {chain}: loops at {plain_name(inst.getName())}"):
                break
            in_chain.add(inst.getName())
            order.append(inst)
            net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.getMTerm().getName() == "QN")
        if not check.expect(order and last == order[-1], f"chain {chain}: does not reach its scan output"):
            continue
        domains = {netlist.clock_domain(inst) for inst in order}
        expected = "clk" if chain < CHAINS["clk"] else "hclk"
        check.expect(domains == {expected}, f"chain {chain}: clocks {sorted(map(str, domains))}, expected {expected}")
        check.expect(order[-1].getName() not in stages, f"chain {chain}: ends on a synchronizer")
        lengths[expected].append(len(order))
        print(f"check_floorplan: chain {chain:2d} on {expected}: {len(order)} flops")
    check.expect(len(in_chain) == len(scan_flops),
                 f"scan: {len(scan_flops) - len(in_chain)} scan flops in no chain")
    for domain, values in lengths.items():
        check.expect(max(values) - min(values) <= 1, f"scan: {domain} chains unbalanced, {min(values)} to {max(values)}")
    if chains_path and Path(chains_path).exists():
        recorded = sum(1 for line in Path(chains_path).read_text().splitlines() if line.startswith("chain "))
        check.expect(recorded == settings["scan_chains"], f"scan: {chains_path} lists {recorded} chains")


# ---------------------------------------------------------------- routing
def check_routing(check, block, settings):
    highest = layer_number(SIGNAL_LAYERS[1])
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > highest:
                above += 1
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > highest:
                above += 1
    check.expect(above == 0, f"routing: {above} signal shapes above {SIGNAL_LAYERS[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--settings", default=str(SETTINGS))
    parser.add_argument("--chains", default=None)
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings)
    check_settings(check, settings)
    _, block = open_block(args.database)
    check_outline(check, block, settings)
    check_macros(check, block, settings)
    check_pins(check, block, settings)
    check_scan(check, block, settings, args.chains)
    check_routing(check, block, settings)

    for failure in check.failures:
        print(f"check_floorplan: FAIL {failure}")
    verdict = "FAIL" if check.failures else "PASS"
    print(f"check_floorplan: {verdict}, {check.passes} checks passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
