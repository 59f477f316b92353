# ============================================================================
# config.tcl : zorilla_cne layout settings, stepping C
# ============================================================================

source flow/zorilla_cne/config.tcl

# ============================================================================
# Partition views
# ============================================================================

set partition_views [file join [file dirname $build] cne_subcarrier_c views]
set macro_masters [list \
    [list cne_subcarrier $partition_views/cne_subcarrier.lef \
        [list $partition_views/cne_subcarrier_slow.lib $partition_views/cne_subcarrier_fast.lib]]]

# ============================================================================
# Constraints
# ============================================================================

set constraint_files {
    func   constraints/zorilla_cne_c.func.sdc
    shift  constraints/zorilla_cne.shift.sdc
}

# ============================================================================
# Scan
# ============================================================================

# The functional mode bounds the scan ports by one clk_dsp period, which
# the path from u_sc7 across the spine to scan_out does not meet, so each
# chain ends on a top flop beside its scan output.
set scan_end_beside_port 1
