# ============================================================================
# floorplan.tcl : cne_subcarrier outline and macro columns
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================

# The core holds the synthesized cells and the RAMs at the starting
# utilization, in a landscape of core_aspect (width over height). The
# height snaps to an even number of rows, so that the block keeps its row
# order when the top flips it, and the width to 0.432 um, where sites and
# M5 tracks meet.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {0.54 * round(sqrt($core_area / $core_aspect) / 0.54)}]
set core_width  [expr {0.432 * round($core_area / $core_height / 0.432)}]

# A later stepping that keeps a released outline gives it in fixed_outline.
if {[info exists fixed_outline]} {
    lassign $fixed_outline core_width core_height
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ============================================================================
# Macro columns
# ============================================================================

foreach {pattern share orientation rank} $macro_columns {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] macros"
    }
    set inst   [lindex $found 0]
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]

    set centre [expr {0.432 * round($share * $core_width / 0.432)}]
    if {$share == 0 || $orientation ne "R0"} {
        set x $centre
    } else {
        set x [expr {$centre - $width}]
    }
    set y [expr {0.048 * floor(($core_height - ($rank + 1) * $height - $rank * $macro_stack_gap) / 0.048)}]

    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}
