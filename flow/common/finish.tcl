# ============================================================================
# finish.tcl : fill, extraction, reports and the final netlist
# ============================================================================

source flow/common/setup.tcl

load_stage 5_route
set ::clock_tree_built 1

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction, one set of rules for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

save_stage 6_final
write_verilog $build/6_final.v
