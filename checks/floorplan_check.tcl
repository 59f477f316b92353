# ============================================================================
# floorplan_check.tcl : floorplan and scan targets of a block layout
# ============================================================================

# The floorplan DEF is held to the starting utilization and the outline,
# the placed DEF to the chains, and both to macros, channels, pins and
# routing layers, all against the block's own layout settings.

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set stage    $::env(CHECK_STAGE)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
source flow/$design/config.tcl

set faults {}
proc fault {text} { lappend ::faults $text }
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [lindex $master 1]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
proc um {value} { expr {$value / double($::dbu)} }

# ============================================================================
# Outline and starting utilization
# ============================================================================

# The outline is the die. At the top level the core is only the spine.
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
if {![near $aspect $core_aspect 0.02]} {
    fault [format "outline aspect %.3f (%.1f x %.1f um), planned %.3f" $aspect $die_width $die_height $core_aspect]
}

if {$stage eq "floorplan" && [info exists core_utilization]} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set utilization [expr {$used / ($core_width * $core_height)}]
    if {![near $utilization $core_utilization 0.01]} {
        fault [format "starting utilization %.1f%%, planned %.1f%%" \
            [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
    }
    puts [format "outline %.1f x %.1f um, aspect %.3f, starting utilization %.1f%%" \
        $core_width $core_height $aspect [expr {100 * $utilization}]]
}

# ============================================================================
# Macros and their channels
# ============================================================================

# The pin edge of each macro is the edge of its bounding box nearest to
# the centre of its signal pins. A channel of macro_channel um in front of
# it must stay inside the core and free of other macros.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fault "no macros placed" }

foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni $macro_orientations} {
        fault "macro $name has orientation [$inst getOrient], allowed $macro_orientations"
    }

    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr pins
    }
    set x [expr {$sum_x / $pins}]
    set y [expr {$sum_y / $pins}]
    set gaps [list \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]

    set reach [expr {round($macro_channel * $dbu)}]
    switch $edge {
        west  { set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
        south { set channel [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
        north { set channel [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
    }
    lassign $channel left bottom right top
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
        fault "macro $name: channel in front of its $edge pin edge leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$left < [$other_box xMax] && [$other_box xMin] < $right &&
            $bottom < [$other_box yMax] && [$other_box yMin] < $top} {
            fault [format "macro %s: %s is within %.1f um of its %s pin edge" \
                $name [$other getName] $macro_channel $edge]
        }
    }
    puts [format "macro %-40s %-3s at %8.3f %8.3f, pins face %s" $name [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] $edge]
}

# ============================================================================
# Partition rows
# ============================================================================

# At the top level the partitions of a row share one orientation and stand
# at most max_row_channel um apart.
if {[info exists partition_rows]} {
    foreach {row orientation instances} $partition_rows {
        set boxes {}
        foreach name $instances {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { fault "partition $name is missing" ; continue }
            if {[$inst getOrient] ne $orientation} {
                fault "partition $name has orientation [$inst getOrient], planned $orientation in the $row row"
            }
            lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $name]
        }
        set boxes [lsort -integer -index 0 $boxes]
        for {set index 1} {$index < [llength $boxes]} {incr index} {
            set gap [um [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 1]}]]
            if {$gap > $max_row_channel || $gap < 0} {
                fault [format "channel between %s and %s is %.2f um, at most %.1f" \
                    [lindex $boxes $index-1 2] [lindex $boxes $index 2] $gap $max_row_channel]
            }
        }
    }
}

# ============================================================================
# Reserved tracks
# ============================================================================

# Each reserved track carries a routing blockage, and no supply shape or
# signal wire runs on it.
if {[info exists reserved_layer]} {
    set layer [[ord::get_db_tech] findLayer $reserved_layer]
    set pitch [expr {round($reserved_track_pitch * $dbu)}]
    set start [expr {round($reserved_track_offset * $dbu)}]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
    set missing 0
    set tracks 0
    for {set x [expr {$start + $reserved_track_phase * $pitch}]} {$x < [$die xMax]} {incr x [expr {$reserved_track_every * $pitch}]} {
        incr tracks
        if {![dict exists $blocked $x]} { incr missing }
    }
    if {$missing} { fault "$missing of $tracks reserved $reserved_layer tracks have no blockage" }

    set on_reserved 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
                set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set index [expr {($centre - $start) / double($pitch)}]
                if {$index == round($index) && round($index) % $reserved_track_every == $reserved_track_phase} {
                    incr on_reserved
                }
            }
        }
    }
    if {$on_reserved} { fault "$on_reserved supply shapes lie on reserved $reserved_layer tracks" }
    puts "reserved $reserved_layer tracks: $tracks, [dict size $blocked] blockages"
}

# ============================================================================
# Signal pins
# ============================================================================

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set region ""
    foreach {patterns edge begin end} $pin_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set region [list $edge $begin $end] ; break }
        }
        if {$region ne ""} break
    }
    if {$region eq ""} { fault "pin $name has no planned region" ; continue }
    lassign $region edge begin end

    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set placed 1
            set layer [[$shape getTechLayer] getName]
            set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            switch $edge {
                bottom { set on_edge [expr {[$shape yMin] == [$die yMin]}] ; set along [expr {$x / $die_width}] }
                top    { set on_edge [expr {[$shape yMax] == [$die yMax]}] ; set along [expr {$x / $die_width}] }
                left   { set on_edge [expr {[$shape xMin] == [$die xMin]}] ; set along [expr {$y / $die_height}] }
                right  { set on_edge [expr {[$shape xMax] == [$die xMax]}] ; set along [expr {$y / $die_height}] }
            }
            if {!$on_edge || $along < $begin - 0.001 || $along > $end + 0.001} {
                fault [format "pin %s at %.2f %.2f lies outside its %s stretch %.2f to %.2f" \
                    $name $x $y $edge $begin $end]
            }
            if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
                fault "pin $name is on $layer, above $top_layer"
            }
        }
    }
    if {!$placed} { fault "pin $name is not placed" }
}

# Neighbouring pins on one edge and layer stand pin_min_tracks tracks apart
set along_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$shape yMin] == [$die yMin] || [$shape yMax] == [$die yMax]} {
                set side [expr {[$shape yMin] == [$die yMin] ? "south" : "north"}]
                set position [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set pitch [$layer getPitchX]
            } else {
                set side [expr {[$shape xMin] == [$die xMin] ? "west" : "east"}]
                set position [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set pitch [$layer getPitchY]
            }
            if {$pitch == 0} { set pitch [$layer getPitch] }
            dict lappend along_edge [list $side [$layer getName] $pitch] [list $position [$bterm getName]]
        }
    }
}
dict for {key pins} $along_edge {
    lassign $key side layer pitch
    set least [expr {$pin_min_tracks * $pitch}]
    set previous {}
    foreach pin [lsort -integer -index 0 $pins] {
        if {$previous ne "" && [lindex $pin 0] - [lindex $previous 0] < $least} {
            fault [format "pins %s and %s on the %s edge (%s) stand %.3f um apart, under %d tracks (%.3f um)" \
                [lindex $previous 1] [lindex $pin 1] $side $layer [um [expr {[lindex $pin 0] - [lindex $previous 0]}]] \
                $pin_min_tracks [um $least]]
        }
        set previous $pin
    }
}

# ============================================================================
# Routing layers
# ============================================================================

# Signals and clocks stay at or below the highest signal layer, which is
# the block's top layer in a partition and one below it at the top level,
# where M7 carries only supply straps.
set tech [ord::get_db_tech]
set signal_top [lindex $signal_layers end]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {$signal_level > $top_level || [[$tech findLayer [lindex $clock_layers end]] getRoutingLevel] > $signal_level} {
    fault "routing layers $signal_layers (clock $clock_layers) reach above $top_layer or above the signal layers"
}
# The wires are read from the DEF's NETS section, layer by layer.
set file [open $::env(CHECK_DEF)]
set in_nets 0
set net ""
set above {}
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1 ; continue }
    if {[regexp {^END NETS} $line]} break
    if {!$in_nets} continue
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        set routing_layer [$tech findLayer $layer]
        if {$routing_layer eq "NULL" || [$routing_layer getRoutingLevel] > $signal_level} {
            if {$net ni $above} { lappend above $net ; fault "net $net is routed on $layer, above $signal_top" }
        }
    }
}
close $file

# ============================================================================
# Scan chains
# ============================================================================

if {$stage eq "placed"} {
    set chains 0
    set listed {}
    set ends {}
    set file [open $::env(CHAINS)]
    while {[gets $file line] >= 0} {
        if {[regexp {^(\d+)\s+(\d+)} $line -> chain count]} {
            incr chains
            lappend ends ""
        } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
            lappend listed $flop
            lset ends end $flop
        }
    }
    close $file

    foreach flop $ends {
        if {[string match *sync_meta* $flop]} { fault "a chain ends on synchronizer stage $flop" }
    }

    if {$chains != $scan_chains} { fault "$chains scan chains, planned $scan_chains" }
    set scan_flops 0
    set open_inputs 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr scan_flops
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} { fault "flop [$inst getName] is no scan flop" }
    }
    if {[llength $listed] != $scan_flops} {
        fault "chains list [llength $listed] flops, the layout has $scan_flops scan flops"
    }
    if {$open_inputs} { fault "$open_inputs scan flops have an open scan input" }
    puts "scan: $chains chains over $scan_flops flops"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $faults]} {
    foreach text $faults { puts "FAIL: $text" }
    puts "floorplan check of $design ($stage): [llength $faults] faults"
    exit 1
}
puts "floorplan check of $design ($stage): clean"
