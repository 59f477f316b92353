# ============================================================================
# zorilla_cne.toml : top-level sign-off configuration
# ============================================================================

include  = "signoff/zorilla_cne.limits.toml"
design   = "designs/zorilla_cne.json"
patience = 4

[files]
synth = "build/zorilla_cne/1_synth.v"
def   = "build/zorilla_cne/6_final.def"
gds   = "build/zorilla_cne/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/zorilla_cne.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zorilla_cne.shift.sdc"]

# ============================================================================
# Hardened partition and memories
# ============================================================================

[[macro]]
name = "cne_subcarrier"
lef  = "build/cne_subcarrier/views/cne_subcarrier.lef"
gds  = "build/cne_subcarrier/6_final.gds"
lib  = { slow = "build/cne_subcarrier/views/cne_subcarrier_slow.lib", fast = "build/cne_subcarrier/views/cne_subcarrier_fast.lib" }

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after placement"
