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

# The top's layout is stepping A's, byte for byte, and the frozen check
# refuses a start that is the final layout itself ("frozen.start is the
# final layout itself"), so this configuration has no [frozen] table. make
# zorilla_cne_b-gds takes the DEF as a copy of stepping A's, and make
# handoff stops if the top's netlist, LEF or SDC differ between the
# steppings.
