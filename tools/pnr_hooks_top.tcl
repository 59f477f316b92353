# ============================================================================
# pnr_hooks_top.tcl : laypnr options of the top level
# ============================================================================

# The top's stages read this file in place of pnr_hooks.tcl (tools.mk).

# Clock tree: laypnr spends skew on timing unless -max_skew bounds it. The
# registers in early_clock_pins get a negative latency, which
# -latency_as_skew builds into the tree as skew and then removes.
proc hook_cts_options {} {
    set_clock_latency -$::early_clock_ahead [get_pins $::early_clock_pins]
    return [list -max_skew $::clock_max_skew -latency_as_skew]
}
