# ============================================================================
# blockages.tcl : zorilla_cne reserved M7 tracks, stepping C
# ============================================================================

source flow/zorilla_cne/blockages.tcl
