#!/usr/bin/env python3
# ============================================================================
# top_frozen_bad.py : bad input of the top-frozen check
# ============================================================================
#
# Writes a copy of a top layout with one logic cell of the top cell (not a
# fill, decap or tap cell) moved by one placement site (0.054 um) to the
# east. The top-frozen check must fail on it against the original.
#
#   top_frozen_bad.py IN.gds OUT.gds
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for inst in top.each_inst():
    master = layout.cell(inst.cell_index)
    if "_ASAP7_75t_" in master.name and not master.name.startswith(("DECAP", "FILLER", "TAPCELL")):
        inst.transform(db.DTrans(0.054, 0.0))
        print(f"moved {master.name} at {inst.dcplx_trans} by 0.054 um")
        break
else:
    sys.exit("no standard cell in the top cell")
layout.write(sys.argv[2])
