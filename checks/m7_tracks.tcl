# ============================================================================
# m7_tracks.tcl : reserved M7 tracks free of the top's metal
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
source flow/$design/config.tcl

proc fail {text} {
    puts "FAIL: reserved tracks of $::design: $text"
    exit 1
}

if {![info exists reserved_layer]} {
    fail "the layout settings name no reserved layer"
}

if {![file exists $::env(CHECK_DEF)]} {
    fail "no layout $::env(CHECK_DEF)"
}

if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef [lindex $master 1]
    }
    read_def $::env(CHECK_DEF)
} message]} {
    fail "the layout could not be read: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
if {$layer eq "NULL"} {
    fail "no layer $reserved_layer"
}

# ============================================================================
# Reserved tracks
# ============================================================================

# A reserved track is taken as a minimum-width wire on its centre line over
# the full height. Any shape of the top on the layer whose x span overlaps
# that wire, by as little as one database unit, occupies the track.
set pitch [expr {round($reserved_track_pitch * $dbu)}]
set step  [expr {$reserved_track_every * $pitch}]
set first [expr {round($reserved_track_offset * $dbu) + $reserved_track_phase * $pitch}]
set half  [expr {[$layer getWidth] / 2}]
set tracks [expr {([$die xMax] - $first) / $step + 1}]

# Centre of the first reserved track that a span from left to right overlaps,
# or nothing
proc reserved_track {left right} {
    global first step half
    set index [expr {int(floor(double($left - $half - $first) / $step)) + 1}]
    set centre [expr {$first + max($index, 0) * $step}]
    if {$centre < $right + $half && $centre > $left - $half} {
        return $centre
    }
    return ""
}

set faults {}
set counts [dict create]
proc occupied {kind net box} {
    global faults counts dbu
    lassign $box left bottom right top
    set centre [reserved_track $left $right]
    if {$centre eq ""} return
    dict incr counts $kind
    if {[llength $faults] < 20} {
        lappend faults [format "%s of net %s at x %.3f to %.3f, y %.3f to %.3f um, on the track at x %.3f um" \
            $kind $net [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] \
            [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] [expr {$centre / double($dbu)}]]
    }
}

# Boxes of a via on the layer, placed where the via shape stands
proc via_boxes {via placed} {
    global layer
    set origin [$via getBBox]
    set dx [expr {[lindex $placed 0] - [$origin xMin]}]
    set dy [expr {[lindex $placed 1] - [$origin yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return $via
}

# ============================================================================
# Signal wires and vias
# ============================================================================

set shapes 0
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                foreach box [via_boxes [shape_via $shape] $placed] {
                    incr shapes
                    occupied "signal via" [$net getName] $box
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                incr shapes
                occupied "signal wire" [$net getName] $placed
            }
        }
    }
}

# ============================================================================
# Supply wires, vias and pins
# ============================================================================

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                foreach box [via_boxes $via $placed] {
                    incr shapes
                    occupied "supply via" [$net getName] $box
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                incr shapes
                occupied "supply wire" [$net getName] $placed
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            incr shapes
            occupied "pin" [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# ============================================================================
# Verdict
# ============================================================================

puts [format "%s: %d reserved %s tracks at x = %.3f + %.3f m um, %d shapes on %s read from %s" \
    $design $tracks $reserved_layer [expr {$first / double($dbu)}] [expr {$step / double($dbu)}] \
    $shapes $reserved_layer $::env(CHECK_DEF)]
if {$shapes == 0} {
    fail "no shape on $reserved_layer at all, so the layout is not the routed top"
}
if {[dict size $counts]} {
    foreach text $faults { puts "  $text" }
    dict for {kind count} $counts { puts "  $kind: $count on reserved tracks" }
    fail "[tcl::mathop::+ {*}[dict values $counts]] shapes on reserved $reserved_layer tracks"
}
puts "PASS: reserved tracks of $design: none of $tracks holds any of the $shapes wires, vias and pins on $reserved_layer"
