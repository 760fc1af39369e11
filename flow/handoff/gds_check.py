#!/usr/bin/env python3
# Merged strip layout: every cell drawn and every placed instance present

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def base(name):
    """A cell's name without the suffix that the merge gives a second copy."""
    return re.sub(r"\$\d+$", "", name)


def placed_masters(def_path):
    """Masters of the placed components of a DEF, counted."""
    text = open(def_path).read()
    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return Counter(re.findall(r"^\s*- \S+ (\S+)", block.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description="check the merged GDS of the strip")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="CELL=DEF",
                        help="each level's cell name and its routed DEF")
    parser.add_argument("--kit-gds", nargs="+", required=True, help="the kit's own layouts of the cells and SRAMs")
    options = parser.parse_args()
    errors = []

    # Cells the kit itself leaves empty
    kit_empty = set()
    for path in options.kit_gds:
        kit = db.Layout()
        kit.read(path)
        kit_empty |= {base(cell.name) for cell in kit.each_cell() if cell.bbox().empty()}

    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds check: {layout.cells()} cells, top cells {', '.join(tops)}")
    if tops != [options.top]:
        errors.append(f"top cells {tops}, not {options.top} alone")

    # Empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    own_empty = [name for name in empty if base(name) not in kit_empty]
    print(f"gds check: {len(empty)} empty cells, all {len(empty) - len(own_empty)} of the kit's own empty ones "
          f"among them" if not own_empty else f"gds check: empty cells {own_empty[:10]}")
    errors += [f"cell {name} is empty" for name in own_empty]

    # Each level's placed instances in its cell
    for item in options.defs:
        name, _, def_path = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            errors.append(f"no cell {name}")
            continue
        wanted = placed_masters(def_path)
        found = Counter(base(layout.cell(inst.cell_index).name) for inst in cell.each_inst()
                        for _ in range(inst.size()))
        missing = {master: count - found.get(master, 0) for master, count in wanted.items()
                   if found.get(master, 0) < count}
        blocks = {master: count for master, count in wanted.items() if not master.startswith("sg13g2_")}
        print(f"gds check: {name}: {sum(wanted.values())} placed instances in the DEF, "
              f"{sum(found.values())} in the GDS; blocks {dict(sorted(blocks.items()))}")
        errors += [f"{name}: {count} instances of {master} missing" for master, count in missing.items()]
        box = cell.dbbox()
        print(f"gds check: {name} spans {box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um")

    for error in errors:
        print(f"gds check: {error}")
    if errors:
        print(f"gds check: FAIL: {len(errors)} faults")
        return 1
    print("gds check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
