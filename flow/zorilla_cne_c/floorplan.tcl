# ============================================================================
# floorplan.tcl : zorilla_cne outline and partition rows, stepping C
# ============================================================================

source flow/zorilla_cne/floorplan.tcl
