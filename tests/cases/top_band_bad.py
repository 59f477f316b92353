#!/usr/bin/env python3
# ============================================================================
# top_band_bad.py : partition copies for the top-band check
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from base_layers import METAL_LAYERS
from top_band import layer_indexes, lef_spacings, outline, top_region

UNKNOWN_LAYER = (33, 0)
LENGTH        = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("change", choices=("overlap", "near", "clear", "unknown"))
parser.add_argument("partition")
parser.add_argument("top")
parser.add_argument("target")
parser.add_argument("--layer", default="M5")
parser.add_argument("--lef", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.partition)
cell = layout.top_cell()

# One box on a layer that the kit does not have
if args.change == "unknown":
    box = db.DBox(0.0, 0.0, 0.024, 0.024)
    cell.shapes(layout.layer(*UNKNOWN_LAYER)).insert(box)
    print(f"added a box on {UNKNOWN_LAYER[0]}/{UNKNOWN_LAYER[1]} at {box} in {cell.name}")
    layout.write(args.target)
    sys.exit(0)

top_layout = db.Layout()
top_layout.read(args.top)
top = top_layout.top_cell()
partition = top_layout.cell(cell.name)
if partition is None:
    sys.exit(f"no cell {cell.name} in {args.top}")
number = {name: key for key, name in METAL_LAYERS.items()}[args.layer]
spacing = round(lef_spacings(args.lef)[args.layer][0] / layout.dbu)
die = outline(layout, cell)
own = db.Region()
for index in layer_indexes(layout, number):
    own.insert(cell.begin_shapes_rec(index))


def added_box():
    """A box in partition coordinates, on or beside a top wire that reaches
    into a partition outline, where the partition has no metal. An overlap
    is at most LENGTH um long."""
    for inst in top.each_inst():
        if inst.cell_index != partition.cell_index():
            continue
        back = inst.cplx_trans.inverted()
        placed = db.Region(die.transformed(inst.cplx_trans))
        wires = top_region(top_layout, top, number, placed, partition) & placed
        for wire in sorted(wires.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
            piece = wire.bbox().transformed(back)
            if args.change == "overlap":
                free = (db.Region(piece) - own).merged()
                if free.is_empty():
                    continue
                box = next(free.each()).bbox()
                length = round(LENGTH / layout.dbu)
                return inst, db.Box(box.left, box.bottom, min(box.right, box.left + length), min(box.top, box.bottom + length))
            # Half the minimum spacing to the east of the wire, or exactly
            # the minimum spacing, clear of every other top shape
            gap = spacing // 2 if args.change == "near" else spacing
            box = piece.moved(piece.width() + gap, 0)
            if not die.contains(box.p1) or not die.contains(box.p2) or not (db.Region(box) & own).is_empty():
                continue
            if args.change == "clear":
                reach = db.Region(box.transformed(inst.cplx_trans)).sized(spacing - 1)
                if not top_region(top_layout, top, number, reach, partition).interacting(reach).is_empty():
                    continue
            return inst, box
    sys.exit(f"no top wire on {args.layer} reaches into an outline of {cell.name} in {args.top}")


inst, box = added_box()
cell.shapes(layout.layer(number, 0)).insert(box)
print(f"{args.change}: added {args.layer} box {box.to_dtype(layout.dbu)} in {cell.name}, "
      f"at {box.transformed(inst.cplx_trans).to_dtype(layout.dbu)} in the top's placement {inst.dcplx_trans}")
layout.write(args.target)
