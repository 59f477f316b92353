# ============================================================================
# cne_subcarrier_b.toml : partition sign-off configuration, stepping B
# ============================================================================

include = ["signoff/cne_subcarrier.limits.toml", "signoff/cne_subcarrier.common.toml"]
name    = "cne_subcarrier_b"
design  = "designs/cne_subcarrier_b.json"

# The synthesized netlist is that of the patched RTL, against which the
# ECO's netlist is proved.
[files]
synth = "build/cne_subcarrier_b/1_synth.v"
def   = "build/cne_subcarrier_b/6_final.def"
gds   = "build/cne_subcarrier_b/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The functional constraints are stepping A's without the margin held at
# the noise-sum registers, which the saturation now takes.
[[mode]]
name = "func"
sdc  = ["build/stepping_b/constraints/cne_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cne_subcarrier.shift.sdc"]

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

# The ECO adds cells in place of fill and moves no cell of stepping A. The
# three new flip-flops join existing clock leaves, and the reserved bit-12
# flip-flop, which the changed RTL leaves without a load, goes with its tie
# cell.
[frozen]
start  = "build/cne_subcarrier/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.noise_overflow$_DFF_P_", "u_spectra.u_noise_x.sum_saturated$_DFF_P_", "u_spectra.u_noise_y.sum_saturated$_DFF_P_",
          "u_regs.reserved_q[4]$_DFF_P_", "u_regs.reserved_q[4]$_DFF_P__1989"]
reason = "the flag and the two saturation flip-flops join existing clock leaves; the reserved bit-12 flip-flop and its tie cell have no load in stepping B"

# ============================================================================
# Goals of the ECO
# ============================================================================

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
