#!/usr/bin/env python3
"""Writes a partition's GDS for the top's merge, with each kit cell left empty and every other cell below the
partition renamed with the partition's name."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition")
    parser.add_argument("output")
    parser.add_argument("--kit", nargs="+", required=True, help="GDS files that the top's merge reads as well")
    arguments = parser.parse_args()

    kit = set()
    for path in arguments.kit:
        library = db.Layout()
        library.read(path)
        kit |= {cell.name for cell in library.each_cell()}

    layout = db.Layout()
    layout.read(arguments.partition)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds shell: {arguments.partition} has {len(tops)} top cells")
        return 1
    top = tops[0]

    # The merge reads the kit cells from the kit's own GDS, so an empty cell here keeps one definition. The via
    # cells that the partition's DEF made carry the names that the top's DEF gives its own, and would merge
    # into them, so they take the partition's name in front.
    emptied = renamed = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in kit:
            cell.clear()
            emptied += 1
        else:
            cell.name = f"{top.name}_{cell.name}"
            renamed += 1

    layout.write(arguments.output)
    print(f"gds shell: {top.name}, {emptied} kit cells left empty, {renamed} cells renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
