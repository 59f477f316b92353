# ============================================================================
# pins.tcl : signal pins by group along the planned edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

set placed {}
foreach {patterns edge begin end} $pin_regions {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name ; break }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
    set from [format %.3f [expr {$begin * $length}]]
    set to   [format %.3f [expr {$end * $length}]]
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    lappend placed {*}$names
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no region for [lrange $missing 0 9]" }

# A partition's pins reach into the block, so that the top's wires land on
# them clear of the block's own shapes behind the edge.
if {[info exists pin_length]} {
    set_pin_length -hor_length $pin_length -ver_length $pin_length
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance $pin_min_tracks -min_distance_in_tracks
