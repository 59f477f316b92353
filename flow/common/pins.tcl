# ============================================================================
# pins.tcl : signal pins by group along the planned edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# A later stepping that keeps a released block's port places copies them,
# pin by pin, from that block's floorplan DEF, whose signal pins each have
# one shape and orientation N.
if {[info exists pin_places_def]} {
    set source [open $pin_places_def]
    set text [read $source]
    close $source
    if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != $dbu} {
        error "pins: $pin_places_def has other units than the block"
    }
    if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_text]} {
        error "pins: no PINS section in $pin_places_def"
    }
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach statement [split $pins_text ";"] {
        if {![regexp {^\s*-\s+(\S+)\s} $statement -> name]} continue
        if {[string match {*+ SPECIAL*} $statement]} continue
        set name [string map {\\ ""} $name]
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x0 y0 x1 y1] ||
            ![regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N\s*$} $statement -> x y]} {
            error "pins: $name in $pin_places_def is not one shape placed in orientation N"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: $name of $pin_places_def is no port of the block" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} { error "pins: [$bterm getName] has no place in $pin_places_def" }
    }
    puts "pins: $copied ports placed as in $pin_places_def"
    return
}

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
