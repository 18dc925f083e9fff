# -----------------------------------------------------------------------------
# stream_gds.py : final DEF merged with the cell layouts into GDS
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF streamed from elsewhere then loses its vias with only a warning.
    # The LEFs are given by their full paths instead. The cell LEFs are needed
    # for their sizes, because a flipped row's instances are placed by the
    # height of their macro, and a missing macro is taken as one of zero size.
    tech = kdb.Technology()
    tech.load(arguments.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells from the DEF are outlines only; their layouts come from the kit.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

    errors = []
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                empty.append(cell.name)
            else:
                errors.append(f"cell {cell.name} has no layout")
        if cell.name != arguments.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is an orphan")
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        errors.append("the layout holds no via cell, so the DEF's vias were lost")
    if errors:
        print("\n".join(f"gds: {text}" for text in errors))
        sys.exit(f"gds: {len(errors)} errors, nothing written")

    merged.write(arguments.out)
    print(f"gds: {arguments.out} written, {merged.cells()} cells, {vias} via cells, "
          f"without layout as allowed: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
