# ============================================================================
# zorilla_cne_b.toml : top-level sign-off configuration, stepping B
# ============================================================================

include  = ["signoff/zorilla_cne.limits.toml", "signoff/zorilla_cne.feed_points.toml", "signoff/zorilla_cne.common.toml"]
name     = "zorilla_cne_b"
design   = "designs/zorilla_cne_b.json"
patience = 4

# Stepping A's top layout and netlist, with stepping B's partition merged
# into the GDS, which is streamed from a copy of stepping A's DEF
[files]
synth = "build/zorilla_cne/1_synth.v"
def   = "build/zorilla_cne_b/6_final.def"
gds   = "build/zorilla_cne_b/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# Each partition draws the power of stepping B's own sign-off run.
[power]
macro_mw.cne_subcarrier = 62.5

# ============================================================================
# Hardened partition
# ============================================================================

[[macro]]
name   = "cne_subcarrier"
lef    = "build/cne_subcarrier_b/views/cne_subcarrier.lef"
gds    = "build/cne_subcarrier_b/6_final.gds"
lib    = { slow = "build/cne_subcarrier_b/views/cne_subcarrier_slow.lib", typical = "build/cne_subcarrier_b/views/cne_subcarrier_typical.lib", fast = "build/cne_subcarrier_b/views/cne_subcarrier_fast.lib" }
report = "build/signoff/cne_subcarrier_b/report.json"

# ============================================================================
# Memories
# ============================================================================

# The RAM models are the patched copies, with the testbench's own load.
[[macro]]
name  = "fakeram7_128x64"
model = ["build/stepping_b/tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/stepping_b/tb/models/fakeram_256x128.sv"]

# ============================================================================
# Frozen against stepping A
# ============================================================================

# The top's layout is stepping A's, byte for byte. The frozen check
# compares stepping B's final top netlist with stepping A's: ports, every
# cell and connection, the clock tree and the logic. It refuses a start DEF
# that equals the final DEF ("frozen.start is the final layout itself"), so
# placement, pins, pin order and outline are not judged here; the project's
# check-top-frozen (make check-own-b) compares the two steppings' streamed
# top layouts cell by cell outside the partition instead.
[frozen]
start  = "build/zorilla_cne/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "stepping B changes the partition alone"

# No cell is added, removed or resized at the top. Cells moved are not
# measured from a netlist start; check-top-frozen finds a moved cell.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 0
