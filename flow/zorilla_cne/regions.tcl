# ============================================================================
# regions.tcl : zorilla_cne tap register regions
# ============================================================================

# The west-edge stage of the tap pipeline stands within west_register_depth
# um of the tap pins, which the 400 ps port budget needs; the partition
# stage of lane L stands in front of the tap pins of u_scL. The placer
# keeps the timing easy either way, so regions pin them down.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um_to_dbu {value} { expr {round($value * $::dbu)} }

# Spine between the rows
set spine_bottom [$core yMin]
set spine_top    [$core yMax]
foreach {row orientation instances} $partition_rows {
    foreach name $instances {
        set box [[$block findInst $name] getBBox]
        if {$row eq "north"} {
            set spine_top [expr {min($spine_top, [$box yMin])}]
        } else {
            set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
        }
    }
}

proc make_region {name box} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    return $region
}

set west_edge [expr {[$core xMin] + [um_to_dbu $west_register_depth]}]
set west [make_region tap_west [list [$core xMin] $spine_bottom $west_edge $spine_top]]

set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_sc$lane]
    set box  [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    # The regions of u_sc0 and u_sc7 start east of the west-edge region.
    # Where they overlapped it, both register banks and their hold buffers
    # crowded the two corners, and the router left markers there.
    set left  [expr {max([$box xMin] + round(0.02 * $width), $west_edge)}]
    set right [expr {[$box xMin] + round(0.44 * $width)}]
    if {[$inst getOrient] eq "R0"} {
        set region_box [list $left [expr {[$box yMin] - [um_to_dbu $part_register_depth]}] $right [$box yMin]]
    } else {
        set region_box [list $left [$box yMax] $right [expr {[$box yMax] + [um_to_dbu $part_register_depth]}]]
    }
    dict set lanes $lane [make_region tap_part_$lane $region_box]
}

set counts {west 0 part 0}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_tap_pipe\.g_lane\[(\d+)\]\.(?:u_gate_)?(west|part)_} $name -> lane kind]} continue
    if {$kind eq "west"} {
        $west addInst $inst
    } else {
        [dict get $lanes $lane] addInst $inst
    }
    dict incr counts $kind
}
puts "regions: [dict get $counts west] west-edge and [dict get $counts part] partition-stage cells"
