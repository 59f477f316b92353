# ============================================================================
# zorilla_cne.toml : top-level sign-off configuration, stepping A
# ============================================================================

include  = ["signoff/zorilla_cne.limits.toml", "signoff/zorilla_cne.feed_points.toml", "signoff/zorilla_cne.common.toml"]
design   = "designs/zorilla_cne.json"
patience = 4

[files]
synth = "build/zorilla_cne/1_synth.v"
def   = "build/zorilla_cne/6_final.def"
gds   = "build/zorilla_cne/6_final.gds"

# ============================================================================
# Power
# ============================================================================

# The sources of the drop analysis follow the top's final DEF and stand in
# a generated file of their own.
# Each partition draws the power of its own sign-off run (62.5 mW in its
# workload). Without that figure the analysis counts only what the
# partition's Liberty states.
[power]
macro_mw.cne_subcarrier = 62.5

# ============================================================================
# Hardened partition
# ============================================================================

[[macro]]
name = "cne_subcarrier"
lef  = "build/cne_subcarrier/views/cne_subcarrier.lef"
gds  = "build/cne_subcarrier/6_final.gds"
lib  = { slow = "build/cne_subcarrier/views/cne_subcarrier_slow.lib", typical = "build/cne_subcarrier/views/cne_subcarrier_typical.lib", fast = "build/cne_subcarrier/views/cne_subcarrier_fast.lib" }

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
