# ============================================================================
# picture_congestion.tcl : layout and global-route congestion pictures
# ============================================================================

source flow/common/picture.tcl

# ============================================================================
# Global routing
# ============================================================================

# The global router leaves out nets that already carry wires, so the DEF's
# detailed wires are dropped in this session and the placement is routed
# again with the flow's layer settings.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -allow_congestion -verbose

# ============================================================================
# Congestion picture
# ============================================================================

# The router fills the heat map only when the picture window already
# exists, which the layout picture above opened.
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
save_image -resolution [expr {$width / 1600.0}] {*}$hidden \
    -display_option [list {Heat Maps/Routing Congestion} true] $build/reports/${stage}_congestion.png
