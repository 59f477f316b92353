# ============================================================================
# cne_subcarrier_d.toml : partition sign-off configuration, stepping D
# ============================================================================

include = ["signoff/cne_subcarrier_c.limits.toml", "signoff/cne_subcarrier.common.toml", "signoff/cne_subcarrier_c.common.toml"]
name    = "cne_subcarrier_d"
design  = "designs/cne_subcarrier_d.json"

# The synthesized netlist is that of stepping D's patched RTL, against
# which the ECO's netlist is proved. The layout is stepping C's final
# partition with stepping C's spare cells rewired in V0 and the metal and
# via layers above it.
[files]
synth = "build/cne_subcarrier_d/1_synth.v"
def   = "build/cne_subcarrier_d/6_final.def"
gds   = "build/cne_subcarrier_d/6_final.gds"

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

# Every cell keeps its master, place and orientation, and the fill stays
# (base_layers). The spare flip-flop that takes the window flag leaves its
# tied clock input for an ungated clock leaf, so it joins the clock tree;
# the tree is otherwise stepping C's.
[frozen]
start  = "build/cne_subcarrier_c/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_9_23_SDFHx1"]
reason = "the spare flip-flop of group 9 holds the window flag and joins an ungated clock leaf of the sequencer"

# ============================================================================
# Goals of the change
# ============================================================================

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

[[goal]]
figure = "eco_nets"
value  = "nets_rerouted"
min    = 0
