# ============================================================================
# floorplan.tcl : zorilla_cne outline and partition rows
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The height holds both partition rows and the spine; the width follows
# from the aspect. The width snaps to 1.728 um, a whole number of sites,
# M5 tracks and groups of three M7 tracks, so that the reserved phase is
# the same at both edges.
set partition [[ord::get_db] findMaster cne_subcarrier]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

set die_height [expr {0.54 * round((2 * $partition_height + $spine_height + 2 * $edge_margin) / 0.54)}]
set die_width  [expr {1.728 * round($core_aspect * $die_height / 1.728)}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Partition rows
# ============================================================================

# Rows are centred east to west and listed west to east. Partition origins
# sit on 0.432 um, so that their M5 pins fall on the top's M5 tracks.
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set west [expr {0.432 * round(($die_width - $row_width) / 2 / 0.432)}]
set north_y [expr {2.16 * floor(($die_height - $edge_margin - $partition_height) / 2.16)}]
set south_y [expr {2.16 * ceil($edge_margin / 2.16)}]

foreach {row orientation instances} $partition_rows {
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    set x $west
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "floorplan: no partition $name" }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $partition_width + $partition_channel}]
    }
}

set spine [expr {$north_y - $south_y - $partition_height}]
puts [format "outline: %.3f x %.3f um, spine %.2f um, channels %.2f um" \
    $die_width $die_height $spine $partition_channel]

# ============================================================================
# Rows
# ============================================================================

# Rows stay in the spine alone. Cells in the margins and channels beside
# the partitions reach the spine only through the corner gcells, which
# overflowed on the vertical layers.
set spine_bottom [expr {round(($south_y + $partition_height) * $dbu)}]
set spine_top    [expr {round($north_y * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows outside the spine removed: $removed"
