"""Writes the bad case of check-antennas: an sg13g2_inv_1 whose input carries 1 mm of Metal3."""
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.cells)
top = layout.create_cell("antenna_fault")
inverter = layout.cell("sg13g2_inv_1")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))


def box(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


# input pin A of the inverter lies at (0.31, 1.52) to (0.625, 1.85) on Metal1
box(8, 0.31, 1.52, 0.625, 1.85)
box(19, 0.37, 1.59, 0.56, 1.78)
box(10, 0.30, 1.50, 0.63, 1.87)
box(29, 0.37, 1.59, 0.56, 1.78)
box(30, 0.30, 1.58, 1000.30, 1.78)

layout.write(args.out)
