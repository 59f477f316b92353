# ============================================================================
# cne_subcarrier.toml : partition sign-off configuration, stepping A
# ============================================================================

include = ["signoff/cne_subcarrier.limits.toml", "signoff/cne_subcarrier.common.toml"]
design  = "designs/cne_subcarrier.json"

[files]
synth = "build/cne_subcarrier/1_synth.v"
def   = "build/cne_subcarrier/6_final.def"
gds   = "build/cne_subcarrier/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cne_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cne_subcarrier.shift.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
