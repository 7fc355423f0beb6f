#!/usr/bin/env python3
"""Checks a level's hand-off GDS against its abstract, and the top's merged partition against the partition's GDS."""
import argparse
import collections
import re
import sys

import klayout.db as db

TOP_METAL2 = 134


def shapes(layout, cell, layers=None):
    return sum(1 for index in (layers if layers is not None else layout.layer_indexes())
               for _ in cell.begin_shapes_rec(index))


def stream_structures(path):
    """Yields the name of every structure in a GDS stream, as often as the stream defines it."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        if data[offset + 2] == 0x06:
            yield data[offset + 4:offset + length].rstrip(b"\0").decode()
        offset += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("design")
    parser.add_argument("--partition", help="the partition's own GDS, whose cell the top must carry unchanged")
    arguments = parser.parse_args()
    failures = []

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        failures.append(f"top cells {tops}, expected only {arguments.design}")
    top = layout.cell(arguments.design)
    if top is None:
        print(f"CHECK views-gds FAIL {arguments.gds} has no cell {arguments.design}")
        return 1

    # outline against the abstract
    with open(arguments.lef) as lef:
        size = re.search(rf"MACRO {arguments.design}\b.*?\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.S)
    if not size:
        failures.append(f"{arguments.lef} gives no SIZE for {arguments.design}")
    else:
        box = top.dbbox()
        width, height = float(size.group(1)), float(size.group(2))
        print(f"gds {arguments.design}: {box.width():.3f} by {box.height():.3f} um, abstract {width:.3f} by {height:.3f} um")
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 \
                or abs(box.height() - height) > 0.001:
            failures.append(f"outline {box} differs from the abstract's {width} by {height}")

    # a placed cell without shapes or instances stands for a view that was not merged
    placed = [layout.cell(index) for index in top.each_child_cell()]
    empty = [cell.name for cell in placed if cell.is_empty()]
    print(f"gds {arguments.design}: {len(placed)} cells placed in the top cell, {len(empty)} of them empty")
    if empty:
        failures.append(f"empty cells {', '.join(sorted(empty)[:5])}")

    # TopMetal2 belongs to the chip
    top_metal2 = [index for index in layout.layer_indexes() if layout.get_info(index).layer == TOP_METAL2]
    drawn = shapes(layout, top, top_metal2)
    print(f"gds {arguments.design}: {drawn} shapes on TopMetal2")
    if drawn:
        failures.append(f"{drawn} shapes on TopMetal2")

    # A cell that a merge read from two files holds each of its shapes twice.
    twice = []
    for cell in layout.each_cell():
        counts = collections.Counter()
        for index in layout.layer_indexes():
            for shape in cell.shapes(index).each():
                counts[(index, str(shape))] += 1
        if counts and min(counts.values()) >= 2:
            twice.append(cell.name)
    names = collections.Counter(stream_structures(arguments.gds))
    twice += [name for name, count in names.items() if count > 1 and name not in twice]
    print(f"gds {arguments.design}: {len(twice)} cells defined more than once")
    if twice:
        failures.append(f"{len(twice)} cells defined more than once, {', '.join(sorted(twice)[:5])}")

    # The partition's own cell must match its GDS. The top's merge gives the partition's cells that are not the
    # kit's the partition's name in front.
    if arguments.partition:
        partition = db.Layout()
        partition.read(arguments.partition)
        own = partition.top_cells()[0]
        merged = layout.cell(own.name)
        if merged is None:
            failures.append(f"no cell {own.name} in the top")
        else:
            instances = sum(1 for instance in top.each_inst() if instance.cell.name == own.name)
            counts = [sum(cell.shapes(index).size() for index in source.layer_indexes())
                      for source, cell in ((partition, own), (layout, merged))]
            children = [sorted(source.cell(index).name.removeprefix(f"{own.name}_") for index in cell.each_child_cell())
                        for source, cell in ((partition, own), (layout, merged))]
            print(f"gds {arguments.design}: {instances} instances of {own.name}, {counts[1]} shapes and "
                  f"{len(children[1])} child cells in its cell, {counts[0]} and {len(children[0])} in its own GDS")
            if counts[0] != counts[1] or children[0] != children[1]:
                failures.append(f"{own.name} differs from its own GDS")

    for failure in failures:
        print(f"gds {arguments.design}: {failure}")
    print(f"CHECK views-gds {'PASS' if not failures else 'FAIL ' + failures[0]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
