# -----------------------------------------------------------------------------
# units.py : cells of the flat netlist assigned to their units
# -----------------------------------------------------------------------------

import re
from collections import defaultdict, deque

from pnr_settings import plain_name

# ---------------------------------------------------------------- units
# Registers keep their hierarchical names through flat synthesis. Registers
# named after a top-level wire are the port registers of the link or fabric,
# except the data output registers, which go with their data buffer.
UNIT_PREFIXES = (
    ("h2d_data_", "read"),
    ("fab_wdat_", "write"),
    ("u_tracker.", "tracker"),
    ("u_snoop.", "snoop"),
    ("u_sf.", "filter"),
    ("u_write_data.", "write"),
    ("u_read_data.", "read"),
    ("u_regs.", "regs"),
    ("u_bridge.", "bridge"),
    ("ahb_", "bridge"),
    ("u_rst_sync.", "reset"),
    ("u_hrst_sync.", "reset"),
    ("u_d2h_", "link"),
    ("u_h2d_", "link"),
    ("d2h_", "link"),
    ("h2d_", "link"),
    ("credits_h2d", "link"),
    ("u_fab_", "fabric"),
    ("fab_", "fabric"),
    ("credits_fab", "fabric"),
)
PORT_UNITS = (("d2h_", "link"), ("h2d_", "link"), ("fab_", "fabric"), ("ahb_", "bridge"))

SKIP_NETS = {"clk", "hclk", "scan_en", "test_mode", "rst_n", "hrst_n"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|cts_)")
HIGH_FANOUT = 64
CONE_DEPTH = 12
CONE_WIDTH = 400


def seed_unit(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def port_unit(name):
    for prefix, unit in PORT_UNITS:
        if name.startswith(prefix):
            return unit
    return "top"


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential()


# ---------------------------------------------------------------- labels
def label_cells(block):
    """Register and macro names give the seeds. Logic joins the unit whose
    registers it feeds; logic that feeds none joins the unit that drives it.
    Then logic moves to the unit that most of its input registers belong to."""
    labels = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        name = plain_name(inst.getName())
        if CLOCK_CELL.match(name):
            labels[inst.getId()] = "clock"
            continue
        if is_register(inst):
            unit = seed_unit(name)
            if unit:
                labels[inst.getId()] = unit
    seeds = set(labels)

    drivers = {}
    loads = defaultdict(list)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in SKIP_NETS:
            continue
        terms = list(net.getITerms())
        if len(terms) > HIGH_FANOUT:
            continue
        sources = [term.getInst() for term in terms if term.isOutputSignal()]
        sinks = [term.getInst() for term in terms if term.isInputSignal()]
        for sink in sinks:
            loads[sink.getId()].extend(source for source in sources)
        for source in sources:
            drivers.setdefault(source.getId(), []).extend(sinks)

    instances = {inst.getId(): inst for inst in block.getInsts()}
    backward = deque(instances[key] for key in sorted(labels) if labels[key] != "clock")
    while backward:
        inst = backward.popleft()
        unit = labels[inst.getId()]
        for source in loads.get(inst.getId(), []):
            key = source.getId()
            if key in labels or is_register(source):
                continue
            labels[key] = unit
            backward.append(source)

    forward = deque(instances[key] for key in sorted(labels) if labels[key] != "clock")
    while forward:
        inst = forward.popleft()
        unit = labels[inst.getId()]
        for sink in drivers.get(inst.getId(), []):
            key = sink.getId()
            if key in labels:
                continue
            labels[key] = unit
            forward.append(sink)

    # ---------------------------------------------------------------- refinement
    # Logic then joins the unit that holds most of the registers in its fan-in
    # cone, so that a read-out mux stays with the registers that it reads and
    # only its result travels. Registers named after a top-level wire are
    # labelled first, in the same way.
    def fan_in_units(start):
        counts = defaultdict(int)
        seen = {start.getId()}
        front = [start]
        for _ in range(CONE_DEPTH):
            following = []
            for inst in front:
                for source in loads.get(inst.getId(), []):
                    key = source.getId()
                    if key in seen:
                        continue
                    seen.add(key)
                    if is_register(source):
                        unit = labels.get(key)
                        if unit and unit != "clock":
                            counts[unit] += 1
                    else:
                        following.append(source)
            front = following[:CONE_WIDTH]
            if not front:
                break
        return counts

    ordered = sorted(key for key in labels if key not in seeds and labels[key] != "clock")
    registers = [key for key in ordered if is_register(instances[key])]
    logic = [key for key in ordered if not is_register(instances[key])]
    for group in (registers, logic):
        chosen = {}
        for key in group:
            counts = fan_in_units(instances[key])
            if counts and counts.get(labels[key], 0) < max(counts.values()):
                best = max(counts.values())
                chosen[key] = min(unit for unit, count in counts.items() if count == best)
        labels.update(chosen)
    return labels
