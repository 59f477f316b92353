# ============================================================================
# zorilla_cne_b.toml : top-level sign-off configuration, stepping B
# ============================================================================

include  = ["signoff/zorilla_cne.limits.toml", "signoff/zorilla_cne.feed_points.toml", "signoff/zorilla_cne.common.toml"]
name     = "zorilla_cne_b"
design   = "designs/zorilla_cne_b.json"
patience = 4

# Stepping A's top layout and netlist, with stepping B's partition merged
# into the GDS. The DEF is the copy that the GDS was streamed from, so that
# the frozen check can compare it with stepping A's own.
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

[frozen]
start  = "build/zorilla_cne/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "stepping B changes the partition alone"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 0
