# ============================================================================
# cne_subcarrier_c.common.toml : partition settings of steppings C and D
# ============================================================================

# Stepping D is a metal-only revision of stepping C and is judged in the
# same modes, with the same memories.

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cne_subcarrier_c.func.sdc"]

# The shift mode is stepping A's, at 100 MHz.
[[mode]]
name = "shift"
sdc  = ["constraints/cne_subcarrier.shift.sdc"]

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
