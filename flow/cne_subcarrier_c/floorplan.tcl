# ============================================================================
# floorplan.tcl : cne_subcarrier outline and macros, stepping C
# ============================================================================

source flow/cne_subcarrier/floorplan.tcl
