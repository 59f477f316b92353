# ============================================================================
# zorilla_cne_c.common.toml : top-level settings of steppings C and D
# ============================================================================

# Stepping D's top is stepping C's top layout and netlist with stepping D's
# partition merged into the GDS, so it is judged in the same modes, with
# the same crossings and scan.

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
