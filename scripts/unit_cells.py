#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_cells.py : cells and area by top-level unit and kind
# -----------------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = [
    ("flops", r"^(DFF|SDF)"),
    ("clock gates", r"^ICG"),
    ("buffers, inverters", r"^(BUF|HB|INV|CKINV)"),
    ("macros", r"^fakeram"),
    ("logic", r""),
]
COMPARE = "adders, compare"
COLUMNS = ["flops", "clock gates", "logic", "buffers, inverters", COMPARE]
HEADINGS = ["flops", "clk gates", "logic", "buf, inv", "add, cmp", "standard", "macros"]

# Modules of several small instances are reported as one group.
GROUPS = {
    "cxlha_credit_in": "credit units",
    "cxlha_credit_out": "credit units",
    "cxlha_reset_sync": "reset synchronizers",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, area in re.findall(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)", text):
            areas[name] = float(area)
    return areas


def kind_of(cell):
    for label, pattern in KINDS:
        if re.match(pattern, cell):
            return label
    return "logic"


def collect(modules, name, areas, totals, scale, compare):
    # The submodule that units.tcl cuts out of a unit holds its comparators and
    # adders, whatever cells they were mapped to.
    for cell, count in modules[name]["num_cells_by_type"].items():
        child = "\\" + cell
        if child in modules:
            collect(modules, child, areas, totals, scale * count, compare or cell.endswith("_compare"))
            continue
        if cell not in areas:
            sys.exit(f"unit_cells: no Liberty area for {cell}")
        kind = kind_of(cell)
        if compare and kind != "macros":
            kind = COMPARE
        totals[kind][0] += scale * count
        totals[kind][1] += scale * count * areas[cell]


def unit_label(module, top):
    base, _, path = module.lstrip("\\").partition("$")
    if base in GROUPS:
        return GROUPS[base]
    return path.removeprefix(top + ".") or base


def print_table(title, rows, index, width):
    print(title)
    print(f"  {'unit':22s}" + "".join(f" {label:>{width}s}" for label in HEADINGS))
    for label, totals in rows:
        standard = sum(totals[kind][index] for kind in COLUMNS)
        line = f"  {label:22s}"
        for kind in COLUMNS:
            line += f" {totals[kind][index]:>{width}{'d' if index == 0 else '.1f'}}"
        line += f" {standard:>{width}{'d' if index == 0 else '.1f'}}"
        line += f" {totals['macros'][index]:>{width}{'d' if index == 0 else '.1f'}}"
        print(line)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="output of Yosys stat -json -top")
    parser.add_argument("--tech", default="build/tech/tech.json")
    parser.add_argument("--top", default="cxlha")
    args = parser.parse_args()

    report = json.loads(Path(args.stat).read_text())
    tech = json.loads(Path(args.tech).read_text())
    modules = report["modules"]
    top = "\\" + args.top
    if top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.stat}")
    areas = liberty_areas(tech["synth_libs"] + [tech["gate_lib"]] + tech["macro_libs"])

    # ---------------------------------------------------------------- units
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    own = {}
    own_name = args.top + " (own)"
    for cell, count in modules[top]["num_cells_by_type"].items():
        child = "\\" + cell
        if child == top + "_compare":
            collect(modules, child, areas, units[own_name], count, True)
        elif child in modules:
            collect(modules, child, areas, units[unit_label(child, args.top)], count, False)
        else:
            own[cell] = count
    own_module = {top: {"num_cells_by_type": own}}
    collect(own_module, top, areas, units[own_name], 1, False)

    design = defaultdict(lambda: [0, 0.0])
    for totals in units.values():
        for kind, (count, area) in totals.items():
            design[kind][0] += count
            design[kind][1] += area

    # ---------------------------------------------------------------- tables
    order = sorted((label for label in units if label != own_name),
                   key=lambda label: -sum(units[label][kind][1] for kind in COLUMNS))
    rows = [(label, units[label]) for label in order + [own_name]]
    rows.append(("all units", design))
    print_table("Cells by unit and kind", rows, 0, 10)
    print_table("Area by unit and kind (um2)", rows, 1, 10)

    cells = sum(count for cell, count in report["design"]["num_cells_by_type"].items()
                if "\\" + cell not in modules)
    counted = sum(count for count, _ in design.values())
    if cells != counted:
        sys.exit(f"unit_cells: {counted} cells counted against {cells} in the design")


if __name__ == "__main__":
    main()
