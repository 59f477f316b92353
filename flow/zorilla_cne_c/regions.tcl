# ============================================================================
# regions.tcl : tap and gather register regions, stepping C
# ============================================================================

source flow/zorilla_cne/regions.tcl

# ============================================================================
# Gather lanes
# ============================================================================

# Each partition's result input takes the top's ready register 150 ps ahead
# of the partition's clock, which at 909 ps leaves no room for a wire along
# the spine. The lane registers of the gather therefore stand in front of
# the result pins of their partition, and the hop to the spine logic is a
# register stage of its own.
set gather_lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_sc$lane]
    set box  [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set left  [expr {[$box xMin] + round(0.56 * $width)}]
    set right [expr {[$box xMin] + round(0.98 * $width)}]
    if {[$inst getOrient] eq "R0"} {
        set region_box [list $left [expr {[$box yMin] - [um_to_dbu $part_register_depth]}] $right [$box yMin]]
    } else {
        set region_box [list $left [$box yMax] $right [expr {[$box yMax] + [um_to_dbu $part_register_depth]}]]
    }
    dict set gather_lanes $lane [make_region gather_part_$lane $region_box]
}

set gather_cells 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_gather\.g_lane\[(\d+)\]\.} $name -> lane]} continue
    [dict get $gather_lanes $lane] addInst $inst
    incr gather_cells
}
puts "regions: $gather_cells gather lane cells"
