# ============================================================================
# zorilla_cne_c.toml : top-level sign-off configuration, stepping C
# ============================================================================

include  = ["signoff/zorilla_cne_c.limits.toml", "signoff/zorilla_cne_c.feed_points.toml"]
name     = "zorilla_cne_c"
design   = "designs/zorilla_cne_c.json"
patience = 4

[files]
synth = "build/zorilla_cne_c/1_synth.v"
def   = "build/zorilla_cne_c/6_final.def"
gds   = "build/zorilla_cne_c/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/zorilla_cne_c.func.sdc"]

# The shift mode is stepping A's, at 100 MHz.
[[mode]]
name = "shift"
sdc  = ["constraints/zorilla_cne.shift.sdc"]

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

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_dsp_n", "rst_mon_n"]
modes  = ["func"]
reason = "each reset port is synchronized into both clock domains before it acts"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_fifo.write_gray", "u_cfg_fifo.read_gray", "u_res_fifo.write_gray", "u_res_fifo.read_gray"]
reason = "Gray-coded FIFO pointers through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_fifo.g_word*", "u_res_fifo.g_word*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, "u_sc0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after placement, with the top's own flip-flops ahead of u_sc0, whose scan inputs a partition reads only in shift mode, and one top flip-flop after u_sc7 beside each scan output"
