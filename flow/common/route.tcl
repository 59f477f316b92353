# ============================================================================
# route.tcl : global routing, repair and detailed routing
# ============================================================================

source flow/common/setup.tcl

load_stage 4_cts
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_dont_use $layout_dont_use

# ============================================================================
# Global routing and repair
# ============================================================================

global_route -congestion_report_file $build/reports/5_route.congestion.rpt
read_constraints
free_scan_enable
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_route -congestion_report_file $build/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $build/reports/5_route.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 0

save_stage 5_route
