#!/usr/bin/env python3
"""Merges the kit's cell GDS into a copy of a level's GDS as a plain stream merge does, which defines every
kit cell that the level places a second time."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
design = layout.top_cells()[0].name
layout.read(sys.argv[2])
for cell in layout.top_cells():
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)
layout.write(sys.argv[1])
