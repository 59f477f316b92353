# ============================================================================
# pnr_hooks.tcl : laypnr options beyond OpenROAD's commands
# ============================================================================

# The flow scripts call these procedures where they exist, and fall back on
# OpenROAD's own form of the command where they do not.

# Clock tree: laypnr spends skew on timing unless -max_skew bounds it.
proc hook_cts_options {} {
    return [list -max_skew $::clock_max_skew]
}

# Abstract: shapes near the edge grow by one factor only, so that the pin
# shapes between them stay apart and the top can reach each pin; the
# inside of the block is closed.
proc hook_write_abstract {file} {
    write_abstract_lef -edge_detail 2.0 -bloat_factor 1 $file
}
