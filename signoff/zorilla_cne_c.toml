# ============================================================================
# zorilla_cne_c.toml : top-level sign-off configuration, stepping C
# ============================================================================

include  = ["signoff/zorilla_cne_c.limits.toml", "signoff/zorilla_cne_c.feed_points.toml", "signoff/zorilla_cne_c.common.toml"]
name     = "zorilla_cne_c"
design   = "designs/zorilla_cne_c.json"
patience = 4

[files]
synth = "build/zorilla_cne_c/1_synth.v"
def   = "build/zorilla_cne_c/6_final.def"
gds   = "build/zorilla_cne_c/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# Each partition draws the power of stepping C's own partition sign-off run.
[power]
macro_mw.cne_subcarrier = 68.6

# ============================================================================
# Hardened partition
# ============================================================================

[[macro]]
name   = "cne_subcarrier"
lef    = "build/cne_subcarrier_c/views/cne_subcarrier.lef"
gds    = "build/cne_subcarrier_c/6_final.gds"
lib    = { slow = "build/cne_subcarrier_c/views/cne_subcarrier_slow.lib", typical = "build/cne_subcarrier_c/views/cne_subcarrier_typical.lib", fast = "build/cne_subcarrier_c/views/cne_subcarrier_fast.lib" }
report = "build/signoff/cne_subcarrier_c/report.json"

# ============================================================================
# Memories
# ============================================================================

# The RAM models are stepping B's patched copies, with the testbench's own
# load.
[[macro]]
name  = "fakeram7_128x64"
model = ["build/stepping_b/tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["build/stepping_b/tb/models/fakeram_256x128.sv"]
