# ============================================================================
# blockages.tcl : zorilla_cne reserved M7 tracks
# ============================================================================

# One routing blockage, one wire wide, on each reserved track over the full
# height of the outline. The blockages go in after the power grid, whose
# channel repair fails beside them; the M7 straps keep off the reserved
# tracks by their offset.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half  [expr {[$layer getWidth] / 2}]
set pitch [expr {round($reserved_track_pitch * $dbu)}]
set first [expr {round($reserved_track_offset * $dbu) + $reserved_track_phase * $pitch}]
set count 0
for {set x $first} {$x + $half <= [$die xMax]} {incr x [expr {$reserved_track_every * $pitch}]} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] [$die yMax]
    incr count
}
puts "reserved $reserved_layer tracks: $count"

# ============================================================================
# Partition keep-out
# ============================================================================

# The top routes nothing over a partition. Below the pin layer (M5) the
# whole outline is blocked. On M6 the strip between the pin edge and the
# first supply pin is blocked, where the router otherwise dropped vias onto
# the 0.5 um pins two tracks apart and jogged between them inside the
# abstract. Each pin is then reached on M5 alone, straight out of the edge.
set strip_layer [[ord::get_db_tech] findLayer M6]
set spacing     [$strip_layer getSpacing]

set blocked 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # Pin edge from the signal pins, and the M6 supply shapes behind it
    set pin_low    [$box yMax]
    set supply_low  [$box yMax]
    set supply_high [$box yMin]
    foreach iterm [$inst getITerms] {
        set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach shape [$pin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL"} continue
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                [$inst getTransform] apply $rect
                if {!$supply} {
                    set pin_low [expr {min($pin_low, [$rect yMin])}]
                } elseif {[$layer getName] eq [$strip_layer getName]} {
                    set supply_low  [expr {min($supply_low, [$rect yMin])}]
                    set supply_high [expr {max($supply_high, [$rect yMax])}]
                }
            }
        }
    }
    if {$pin_low == [$box yMin]} {
        set strip [list [$box yMin] [expr {$supply_low - $spacing}]]
    } else {
        set strip [list [expr {$supply_high + $spacing}] [$box yMax]]
    }
    odb::dbObstruction_create $block $strip_layer [$box xMin] [lindex $strip 0] [$box xMax] [lindex $strip 1]
    incr blocked
}
puts "partition keep-outs: $blocked"
