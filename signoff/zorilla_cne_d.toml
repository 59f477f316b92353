# ============================================================================
# zorilla_cne_d.toml : top-level sign-off configuration, stepping D
# ============================================================================

include  = ["signoff/zorilla_cne_c.limits.toml", "signoff/zorilla_cne_c.feed_points.toml", "signoff/zorilla_cne_c.common.toml"]
name     = "zorilla_cne_d"
design   = "designs/zorilla_cne_d.json"
patience = 4

# Stepping C's top layout and netlist, with stepping D's partition merged
# into the GDS, which is streamed from a copy of stepping C's DEF
[files]
synth = "build/zorilla_cne_c/1_synth.v"
def   = "build/zorilla_cne_d/6_final.def"
gds   = "build/zorilla_cne_d/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# Each partition draws the power of stepping D's own partition sign-off
# run, rounded up.
[power]
macro_mw.cne_subcarrier = 68.7

# ============================================================================
# Hardened partition
# ============================================================================

[[macro]]
name   = "cne_subcarrier"
lef    = "build/cne_subcarrier_d/views/cne_subcarrier.lef"
gds    = "build/cne_subcarrier_d/6_final.gds"
lib    = { slow = "build/cne_subcarrier_d/views/cne_subcarrier_slow.lib", typical = "build/cne_subcarrier_d/views/cne_subcarrier_typical.lib", fast = "build/cne_subcarrier_d/views/cne_subcarrier_fast.lib" }
report = "build/signoff/cne_subcarrier_d/report.json"

# ============================================================================
# Memories
# ============================================================================

# The RAM models are stepping D's patched copies, with the testbench's own
# loads.
[[macro]]
name  = "fakeram7_128x64"
model = ["build/stepping_d/tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/stepping_d/tb/models/fakeram_256x128.sv"]

# ============================================================================
# Frozen against stepping C
# ============================================================================

# The top's layout is stepping C's, byte for byte. The frozen check
# compares stepping D's final top netlist with stepping C's: ports, every
# cell and connection, the clock tree and the logic. It refuses a start DEF
# that equals the final DEF, so placement, pins, pin order, outline and
# base layers are not judged here; the project's top comparison (make
# check-own-d) compares the two steppings' streamed top layouts instead.
[frozen]
start  = "build/zorilla_cne_c/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "stepping D changes the partition alone, in its metal and via layers"

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 0
