# ============================================================================
# cne_subcarrier_c.common.toml : partition settings of steppings C and D
# ============================================================================

# Stepping D is a metal-only revision of stepping C and is judged in the
# same modes.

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
