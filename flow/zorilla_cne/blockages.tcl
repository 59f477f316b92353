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
