# -----------------------------------------------------------------------------
# scan_stitch.py : scan flop swap and chain stitching by placement
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

import odb

from pnr_settings import open_block, plain_name, read_settings, write_block

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def input_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None
            and iterm.getSigType() not in ("POWER", "GROUND")]


def iterm_named(inst, name):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == name:
            return iterm
    return None


class Netlist:
    """Clock domains and synchronizer stages traced on the database."""

    def __init__(self, block, async_ports):
        self.block = block
        self.async_ports = set(async_ports)
        self.domains = {}
        self.sources = {}

    def clock_domain(self, inst):
        clock = next((iterm for iterm in inst.getITerms() if iterm.getSigType() == "CLOCK"
                      and iterm.isInputSignal()), None)
        if clock is None or clock.getNet() is None:
            return None
        return self.net_domain(clock.getNet())

    def net_domain(self, net):
        seen = []
        domain = None
        while net is not None:
            key = net.getId()
            if key in self.domains:
                domain = self.domains[key]
                break
            seen.append(key)
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                domain = ports[0].getName()
                break
            driver = driver_of(net)
            if driver is None:
                break
            inputs = input_iterms(driver)
            if CLOCK_GATE.match(driver.getMaster().getName()):
                inputs = [iterm for iterm in inputs if iterm.getSigType() == "CLOCK"]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
        for key in seen:
            self.domains[key] = domain
        return domain

    def is_flop(self, inst):
        return bool(FLOP.match(inst.getMaster().getName()))

    def data_sources(self, net):
        """Clock domains of the flops and macros whose outputs reach a net."""
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            key = current.getId()
            if key in self.sources:
                continue
            driver = driver_of(current)
            if driver is None or CLOCK_GATE.match(driver.getMaster().getName()):
                self.sources[key] = frozenset()
                continue
            if self.is_flop(driver) or driver.getMaster().isBlock():
                self.sources[key] = frozenset([self.clock_domain(driver)])
                continue
            nets = [iterm.getNet() for iterm in input_iterms(driver)]
            if not expanded:
                active.add(key)
                stack.append((current, True))
                stack.extend((other, False) for other in nets
                             if other.getId() not in self.sources and other.getId() not in active)
                continue
            active.discard(key)
            found = set()
            for other in nets:
                found |= self.sources.get(other.getId(), frozenset())
            self.sources[key] = frozenset(found)
        return self.sources[net.getId()]

    def direct_port(self, net):
        """Input port that reaches a net through buffers and inverters only."""
        for _ in range(16):
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                return ports[0]
            driver = driver_of(net)
            if driver is None or self.is_flop(driver):
                return None
            inputs = input_iterms(driver)
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
        return None

    def flop_sinks(self, net, limit=4):
        """Flops that a net reaches through logic, up to a few."""
        found = set()
        stack = [net]
        seen = set()
        while stack and len(found) <= limit:
            current = stack.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            if len(seen) > 64:
                return None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if self.is_flop(inst):
                    if iterm.getSigType() != "CLOCK":
                        found.add(inst)
                    continue
                if inst.getMaster().isBlock() or CLOCK_GATE.match(inst.getMaster().getName()):
                    return None
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        stack.append(out.getNet())
            if current.getBTerms():
                return None
        return found if len(found) <= limit else None

    def synchronizers(self):
        """First and second stages of every two-flop synchronizer."""
        stages = {}
        for inst in self.block.getInsts():
            if not self.is_flop(inst):
                continue
            data = iterm_named(inst, "D")
            output = iterm_named(inst, "QN") or iterm_named(inst, "Q")
            if data is None or data.getNet() is None or output is None or output.getNet() is None:
                continue
            domain = self.clock_domain(inst)
            crossing = self.direct_port(data.getNet()) in self.async_ports
            if not crossing:
                crossing = any(source not in (None, domain) for source in self.data_sources(data.getNet()))
            if not crossing:
                continue
            sinks = self.flop_sinks(output.getNet())
            if not sinks or len(sinks) != 1:
                continue
            second = next(iter(sinks))
            if self.clock_domain(second) != domain:
                continue
            stages[inst.getName()] = 1
            stages[second.getName()] = 2

        # Reset synchronizers: flops that a reset pin clears or sets directly.
        # A stage whose data comes from another such flop is the second.
        cleared = {}
        for inst in self.block.getInsts():
            if not self.is_flop(inst):
                continue
            pins = [iterm_named(inst, name) for name in ("RESETN", "SETN")]
            if any(pin is not None and pin.getNet() is not None
                   and self.direct_port(pin.getNet()) in self.async_ports for pin in pins):
                cleared[inst.getName()] = inst
        for name, inst in cleared.items():
            data = iterm_named(inst, "D")
            source = driver_of(data.getNet()) if data is not None and data.getNet() is not None else None
            while source is not None and not self.is_flop(source) and len(input_iterms(source)) == 1:
                source = driver_of(input_iterms(source)[0].getNet())
            stages[name] = 2 if source is not None and source.getName() in cleared else 1
        return stages


# ---------------------------------------------------------------- swap
def swap(block, settings):
    database = block.getDataBase()
    netlist = Netlist(block, settings["async_ports"])
    stages = netlist.synchronizers()
    scan_enable = block.findNet(settings["scan_enable_port"])
    if scan_enable is None:
        sys.exit(f"scan_stitch: no {settings['scan_enable_port']} net")
    power = [net for net in block.getNets() if net.getSigType() == "POWER"]
    ground = [net for net in block.getNets() if net.getSigType() == "GROUND"]
    pattern = settings["scan_twin_pattern"]
    replacement = settings["scan_twin_master"].replace("\\1", r"\g<1>").replace("\\2", r"\g<2>")
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        if not re.match(pattern, name):
            if netlist.is_flop(inst) and not SCAN_FLOP.match(name):
                kept.append(inst.getName())
            continue
        if inst.getName() in stages:
            kept.append(inst.getName())
            continue
        twin = database.findMaster(re.sub(pattern, replacement, name))
        if twin is None:
            sys.exit(f"scan_stitch: no scan twin for {name}")
        connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        instance_name = inst.getName()
        status = inst.getPlacementStatus()
        location = inst.getLocation()
        odb.dbInst.destroy(inst)
        scan = odb.dbInst.create(block, twin, instance_name)
        scan.setLocation(*location)
        scan.setPlacementStatus(status)
        for pin, net in connections.items():
            if net is not None:
                iterm_named(scan, pin).connect(net)
        iterm_named(scan, "SE").connect(scan_enable)
        for iterm in scan.getITerms():
            if iterm.getSigType() == "POWER" and power:
                iterm.connect(power[0])
            elif iterm.getSigType() == "GROUND" and ground:
                iterm.connect(ground[0])
        swapped += 1
    print(f"scan_stitch: {swapped} flops swapped to scan twins, {len(kept)} kept")
    for name in sorted(kept):
        role = {1: "synchronizer first stage", 2: "synchronizer second stage"}.get(stages.get(name), "no scan twin")
        print(f"scan_stitch: kept {plain_name(name)} ({role})")


# ---------------------------------------------------------------- stitch
def serpentine(flops, columns):
    """Order flops up and down narrow columns, west to east."""
    flops = sorted(flops, key=lambda item: item[1])
    size = -(-len(flops) // columns)
    order = []
    for column in range(columns):
        part = sorted(flops[column * size:(column + 1) * size], key=lambda item: item[2])
        order.extend(part if column % 2 == 0 else reversed(part))
    return order


def clock_net_name(inst):
    clock = next((iterm for iterm in inst.getITerms() if iterm.getSigType() == "CLOCK"
                  and iterm.isInputSignal()), None)
    return clock.getNet().getName() if clock is not None and clock.getNet() is not None else ""


def grouped_serpentine(flops, columns, window):
    """Walk the flops in columns, then within each short run of the walk take
    the flops of one clock net after another, in the order the run meets them."""
    walk = serpentine(flops, columns)
    order = []
    for start in range(0, len(walk), window):
        run = walk[start:start + window]
        first = {}
        for position, item in enumerate(run):
            first.setdefault(clock_net_name(item[0]), position)
        order.extend(sorted(run, key=lambda item: first[clock_net_name(item[0])]))
    return order


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return bterm, net


def output_net(block, inst):
    iterm = iterm_named(inst, "QN")
    if iterm.getNet() is None:
        iterm.connect(odb.dbNet.create(block, f"{plain_name(inst.getName())}_scan"))
    return iterm.getNet()


def stitch(block, settings, report):
    netlist = Netlist(block, settings["async_ports"])
    dbu = block.getDbUnitsPerMicron()
    domains = settings["scan_domains"]
    plan = [(domains[index], int(domains[index + 1])) for index in range(0, len(domains), 2)]
    groups = defaultdict(list)
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            x, y = inst.getLocation()
            groups[netlist.clock_domain(inst)].append((inst, x, y))
    unknown = set(groups) - {domain for domain, _ in plan}
    if unknown:
        sys.exit(f"scan_stitch: scan flops on clocks without chains: {sorted(map(str, unknown))}")

    # Each clock's flops are cut into strips of equal count from west to east,
    # one strip a chain, and each strip is walked in columns about 3 um wide.
    # Within each short run of the walk the flops behind one clock gate are
    # taken together, so that fewer shift paths join two branches of the tree.
    # Such a path needs hold buffers of about the skew between the branches.
    chains = []
    for domain, count in plan:
        flops = sorted(groups[domain], key=lambda item: item[1])
        size, extra = divmod(len(flops), count)
        start = 0
        for index in range(count):
            part = flops[start:start + size + (1 if index < extra else 0)]
            start += len(part)
            if not part:
                sys.exit(f"scan_stitch: chain {len(chains)} on {domain} is empty")
            width = (part[-1][1] - part[0][1]) / dbu
            columns = max(2, 2 * round(width / 6.0))
            chains.append((domain, grouped_serpentine(part, columns, settings["scan_group_window"])))

    total = 0
    lines = []
    for chain, (domain, order) in enumerate(chains):
        _, net = port_net(block, f"{settings['scan_in_port']}[{chain}]")
        for inst, _, _ in order:
            iterm = iterm_named(inst, "SI")
            iterm.disconnect()
            iterm.connect(net)
            net = output_net(block, inst)
        bterm, _ = port_net(block, f"{settings['scan_out_port']}[{chain}]")
        tie_net = bterm.getNet()
        bterm.disconnect()
        bterm.connect(net)
        remove_dead_logic(tie_net)
        length = 0
        previous = None
        for _, x, y in order:
            if previous:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        total += length
        lines.append(f"chain {chain} {domain} {len(order)} " + " ".join(plain_name(inst.getName()) for inst, _, _ in order))
        print(f"scan_stitch: chain {chain:2d} on {domain}: {len(order)} flops, {length / dbu:.0f} um")
    print(f"scan_stitch: {len(chains)} chains, {total / dbu:.0f} um of scan wire")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The enable reaches every scan flop. Repair alone strings such a net into a
    # long chain of slew buffers, so it gets a tree by place first.
    enable_tree(block, settings)


def enable_tree(block, settings):
    """Buffer tree for the scan enable, clustered by the flops' places."""
    database = block.getDataBase()
    master = database.findMaster(settings["scan_enable_buffer"])
    if master is None:
        sys.exit(f"scan_stitch: no cell {settings['scan_enable_buffer']}")
    fanout = int(settings["scan_enable_fanout"])
    port = block.findNet(settings["scan_enable_port"])
    level = []
    for iterm in port.getITerms():
        if iterm.getMTerm().getName() == "SE" and SCAN_FLOP.match(iterm.getInst().getMaster().getName()):
            x, y = iterm.getInst().getLocation()
            level.append((iterm, x, y))
    depth = 0
    while len(level) > fanout:
        columns = max(1, round((len(level) / fanout) ** 0.5))
        level.sort(key=lambda item: item[1])
        size = -(-len(level) // columns)
        parents = []
        for column in range(columns):
            members = sorted(level[column * size:(column + 1) * size], key=lambda item: item[2])
            for start in range(0, len(members), fanout):
                group = members[start:start + fanout]
                name = f"scan_enable_{depth}_{len(parents)}"
                buffer = odb.dbInst.create(block, master, f"{name}_buffer")
                net = odb.dbNet.create(block, name)
                x = sum(item[1] for item in group) // len(group)
                y = sum(item[2] for item in group) // len(group)
                buffer.setLocation(x, y)
                buffer.setPlacementStatus("PLACED")
                for iterm, _, _ in group:
                    iterm.disconnect()
                    iterm.connect(net)
                for iterm in buffer.getITerms():
                    if iterm.isOutputSignal():
                        iterm.connect(net)
                    elif iterm.isInputSignal():
                        iterm.connect(port)
                        parents.append((iterm, x, y))
        print(f"scan_stitch: scan enable level {depth}: {len(parents)} buffers for {len(level)} loads")
        level = parents
        depth += 1


def remove_dead_logic(net):
    """Drop a net that lost its last load, and the logic left driving nothing."""
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getBTerms():
            continue
        if any(iterm.isInputSignal() for iterm in current.getITerms()):
            continue
        driver = driver_of(current)
        odb.dbNet.destroy(current)
        if driver is None:
            continue
        if any(iterm.getNet() is not None for iterm in driver.getITerms() if iterm.isOutputSignal()):
            continue
        stack.extend(iterm.getNet() for iterm in input_iterms(driver))
        odb.dbInst.destroy(driver)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("swap", "stitch"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", default=None)
    args = parser.parse_args()

    settings = read_settings()
    database, block = open_block(args.input)
    if args.step == "swap":
        swap(block, settings)
    else:
        stitch(block, settings, args.report or args.output.replace(".odb", "_chains.txt"))
    write_block(database, args.output)


if __name__ == "__main__":
    main()
