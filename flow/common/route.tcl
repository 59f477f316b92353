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

# A level that lists hold_modes gets its hold repaired in those modes too,
# each read as a mode of its own at both corners, so that the functional
# exceptions do not hide its paths. Libraries go to a corner by the kit's
# corner code or the view's corner name in their file names.
if {[info exists hold_modes]} {
    set_mode func
}
read_constraints
free_scan_enable
if {[info exists hold_modes]} {
    foreach mode $hold_modes {
        set_mode $mode
        read_constraints $mode
        foreach {corner code} $corners {
            set libraries {}
            foreach library [get_libs *] {
                set file [file tail [get_property $library filename]]
                if {[string match *_${code}_* $file] || [string match *_$corner.lib $file]} {
                    lappend libraries [get_name $library]
                }
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    set_mode func
}

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Repair can take out the buffer between a port and its logic, which
# sign-off asks for where a port switches. Such a port gets one again. Scan
# enable is a constant in both modes at sign-off.
set block [ord::get_db_block]
set bare_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match BUF* [$master getName]]} continue
        if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { set bare 1 }
    }
    if {$bare} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name port_buffer -net_name port_net
        incr bare_ports
    }
}
puts "ports buffered again: $bare_ports"
detailed_placement
check_placement -verbose

global_route -congestion_report_file $build/reports/5_route.congestion.rpt

# The detailed router reads these estimates, and routes otherwise without
# them.
estimate_parasitics -global_routing

# Globally routed layout, for the timing reports of each mode
write_db $build/5_global_route.odb

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $build/reports/5_route.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 0

# ============================================================================
# Hold repair on the routed layout
# ============================================================================

# Detailed routing moves the hold slack of short paths by several ps, and
# the repair at global routing kept them only hold_margin ahead. A level
# that sets routed_hold_margin repairs hold once more on the extracted
# wires, and routes the new buffers alone.
if {[info exists routed_hold_margin]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    global_route -start_incremental
    repair_timing -hold -hold_margin $routed_hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_route.drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] \
        -verbose 0
}

# ============================================================================
# Slew repair on the routed layout
# ============================================================================

# Repair at placement sees estimated wires only, and a long scan-enable
# branch can end over the slew limit once routed. A level that sets
# routed_slew_repair repairs slew and capacitance on the extracted wires,
# and routes the new buffers alone.
if {[info exists routed_slew_repair]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    global_route -start_incremental
    repair_design
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/5_route.drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end] \
        -verbose 0
}

save_stage 5_route
