# ============================================================================
# cne_subcarrier_c.toml : partition sign-off configuration, stepping C
# ============================================================================

include = ["signoff/cne_subcarrier_c.limits.toml", "signoff/cne_subcarrier.common.toml", "signoff/cne_subcarrier_c.common.toml"]
name    = "cne_subcarrier_c"
design  = "designs/cne_subcarrier_c.json"

# Stepping B's patched RTL, synthesized and laid out again for 1.1 GHz
[files]
synth = "build/cne_subcarrier_c/1_synth.v"
def   = "build/cne_subcarrier_c/6_final.def"
gds   = "build/cne_subcarrier_c/6_final.gds"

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
