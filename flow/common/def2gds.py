# ============================================================================
# def2gds.py : stream a routed DEF and the cell layouts to GDS
# ============================================================================

import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
platform = os.environ["PLATFORM_DIR"]
stage = os.environ.get("STAGE", "6_final")

# Arguments are the LEF views of macros and the GDS of hardened blocks. The
# reader takes a relative LEF path from the DEF's folder, so paths are made
# absolute.
macro_lefs = [os.path.abspath(name) for name in sys.argv[1:] if name.endswith(".lef")]
block_layouts = [os.path.abspath(name) for name in sys.argv[1:] if name.endswith(".gds")]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Cells come from their GDS. The RAMs have none, so their LEF view, pins
# and obstructions included, stands in for them.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += macro_lefs
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

layout = db.Layout()
layout.read(os.path.join(build, f"{stage}.def"), options)

# Hardened blocks
# The DEF leaves each block as an empty cell of its name, which its own GDS
# then fills. Cells that the top already holds, the kit's cells and vias,
# are kept as they are, so that each stays one cell of the kit's name.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in block_layouts:
    source = db.Layout()
    source.read(path)
    name = source.top_cell().name
    block = layout.cell(name)
    if block is None or not block.is_ghost_cell():
        sys.exit(f"gds: {path} holds {name}, which the layout does not place as a block")
    layout.read(path, merge)
    if block.is_ghost_cell() or block.is_empty():
        sys.exit(f"gds: {path} left {block.name} empty")

top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
# The header's times are written as zero, so that a layout streamed again
# from the same DEF has the same checksum.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(build, f"{stage}.gds"), save)
print(f"gds: {stage}.gds with {layout.cells()} cells, top {top.name}; empty cells: {' '.join(missing) or 'none'}")
