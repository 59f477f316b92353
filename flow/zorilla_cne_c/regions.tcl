# ============================================================================
# regions.tcl : zorilla_cne tap register regions, stepping C
# ============================================================================

source flow/zorilla_cne/regions.tcl
