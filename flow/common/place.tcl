# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source flow/common/setup.tcl

load_stage 2_floorplan

# Scan flops
source flow/common/scan_swap.tcl
global_connect

# Placement regions of the block
if {[file exists flow/$level/regions.tcl]} {
    source flow/$level/regions.tcl
}

read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $layout_dont_use

# First placement, for the chain order
global_placement -timing_driven -density $place_density

# Scan chains
source flow/common/scan_stitch.tcl

# A buffer on every port, the scan ports of the chains included
buffer_ports

# Placement with the chains
global_placement -timing_driven -incremental -density $place_density

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage 3_place
write_verilog $build/3_place.v
