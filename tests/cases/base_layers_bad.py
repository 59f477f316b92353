#!/usr/bin/env python3
# ============================================================================
# base_layers_bad.py : layout copies for the base-layer checks
# ============================================================================

import argparse
import sys

import klayout.db as db

SITE = 0.054

parser = argparse.ArgumentParser()
parser.add_argument("change", choices=("move", "shape", "metal"))
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cell", help="cell to change, the top cell by default")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
cell = layout.cell(args.cell) if args.cell else layout.top_cell()
if cell is None:
    sys.exit(f"no cell {args.cell} in {args.source}")


def first_logic_cell():
    for inst in cell.each_inst():
        master = layout.cell(inst.cell_index)
        if "_ASAP7_75t_" in master.name and not master.name.startswith(("DECAP", "FILLER", "TAPCELL")):
            return inst, master
    sys.exit(f"no logic cell in {cell.name}")


inst, master = first_logic_cell()
box = inst.dbbox()

# One logic cell moved by one site to the east
if args.change == "move":
    print(f"moved {master.name} at {inst.dcplx_trans} by {SITE} um")
    inst.transform(db.DTrans(SITE, 0.0))

# One Active box (11/0) on the logic cell
if args.change == "shape":
    active = layout.layer(11, 0)
    added = db.DBox(box.left, box.bottom, box.left + SITE, box.bottom + SITE)
    cell.shapes(active).insert(added)
    print(f"added Active box {added} in {cell.name}")

# Metal only: one M2 box (20/0) on the logic cell and one M1-M2 via removed.
# The base-layer check must pass on this copy.
if args.change == "metal":
    metal = layout.layer(20, 0)
    added = db.DBox(box.left, box.bottom, box.left + 4 * SITE, box.bottom + 0.018)
    cell.shapes(metal).insert(added)
    for via in cell.each_inst():
        if layout.cell(via.cell_index).name == "VIA_VIA12":
            print(f"removed VIA_VIA12 at {via.dcplx_trans}")
            via.delete()
            break
    else:
        sys.exit(f"no VIA_VIA12 in {cell.name}")
    print(f"added M2 box {added} in {cell.name}")

layout.write(args.target)
