# ============================================================================
# spares.tcl : spare cell groups for metal-only fixes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins $iterm }
    }
    return $pins
}

proc is_flop {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# ============================================================================
# Keep-out areas
# ============================================================================

# Group centres and spare flip-flops keep spare_halo from every macro and
# from the die edge, and spare_clearance from each of those edges that
# carries pins, so that the pin access of the RAMs, the partitions and the
# ports stays clear of spare cells.
set halo      [expr {round($spare_halo * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]

# Sides of a box that pin shapes reach within half a micron
proc pin_sides {box pins} {
    global dbu
    lassign $box x0 y0 x1 y1
    set reach [expr {$dbu / 2}]
    set sides {}
    foreach pin $pins {
        if {[$pin xMin] - $x0 < $reach} { lappend sides west }
        if {$x1 - [$pin xMax] < $reach} { lappend sides east }
        if {[$pin yMin] - $y0 < $reach} { lappend sides south }
        if {$y1 - [$pin yMax] < $reach} { lappend sides north }
    }
    return [lsort -unique $sides]
}

# A band along one side of a box, outside it for a positive width
proc band {box side width} {
    lassign $box x0 y0 x1 y1
    switch $side {
        west  { lassign [list [expr {$x0 - $width}] $y0 $x0 $y1] a b c d }
        east  { lassign [list $x1 $y0 [expr {$x1 + $width}] $y1] a b c d }
        south { lassign [list $x0 [expr {$y0 - $width}] $x1 $y0] a b c d }
        north { lassign [list $x0 $y1 $x1 [expr {$y1 + $width}]] a b c d }
    }
    return [list [expr {min($a, $c)}] [expr {min($b, $d)}] [expr {max($a, $c)}] [expr {max($b, $d)}]]
}

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend pins [$iterm getBBox] }
    }
    foreach side [pin_sides $outline $pins] {
        lappend keepouts [band $outline $side $clearance]
    }
}

set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend ports [$bterm getBBox] }
}
foreach side {west east south north} {
    lappend keepouts [band $outline $side -$halo]
}
foreach side [pin_sides $outline $ports] {
    lappend keepouts [band $outline $side -$clearance]
}

proc open_point {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
    }
    return 1
}

# ============================================================================
# Group centres
# ============================================================================

# The cells of each region are sorted along the longer side of their
# spread and cut into slices of equal count, one for each group. A group
# is centred on the open cell nearest to the median of its slice that
# lies at least spare_spacing from the groups before it, since regions
# meet and the medians of neighbouring slices can fall close together.
set spacing [expr {round($spare_spacing * $dbu)}]
set centres {}
foreach {pattern groups} $spare_regions {
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < $groups} { error "spares: $pattern matches [llength $points] cells" }

    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set slice_size [expr {double([llength $points]) / $groups}]

    for {set slice 0} {$slice < $groups} {incr slice} {
        set members [lrange $points [expr {round($slice * $slice_size)}] [expr {round(($slice + 1) * $slice_size) - 1}]]
        set median_x [median [lmap point $members { lindex $point 0 }]]
        set median_y [median [lmap point $members { lindex $point 1 }]]
        set best {}
        set best_distance 1e18
        set widest {}
        set widest_gap -1
        foreach point $members {
            if {![open_point {*}$point]} continue
            lassign $point x y
            set gap 1e18
            foreach centre $centres {
                lassign [lrange $centre 1 2] other_x other_y
                set gap [expr {min($gap, abs($x - $other_x) + abs($y - $other_y))}]
            }
            if {$gap > $widest_gap} {
                set widest $point
                set widest_gap $gap
            }
            if {$gap < $spacing} continue
            set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }

        # A small region can lie wholly within the spacing of groups placed
        # before it. Its group then takes the open cell farthest from them.
        if {$best eq ""} {
            if {$widest eq ""} { error "spares: slice $slice of $pattern has no open cell" }
            puts [format "spares: slice %d of %s lies within %.1f um of other groups, closest %.1f um" \
                $slice $pattern $spare_spacing [expr {$widest_gap / double($dbu)}]]
            set best $widest
        }
        lappend centres [list $pattern {*}$best]
    }
}

# ============================================================================
# Clock leaves
# ============================================================================

# Each spare flip-flop stands beside the open ungated leaf nearest to its
# group, from the leaves that cts.tcl collected for the RAM clocks, so that
# a fix joins it to that leaf with a short wire. Open leaves are few beside
# the RAM channels and the ports, so two groups may share one.
set open_leaves {}
foreach leaf $leaves {
    lassign $leaf location net
    if {[open_point {*}$location]} { lappend open_leaves $leaf }
}
if {![llength $open_leaves]} { error "spares: no open clock leaf for the spare flip-flops" }

proc nearest_leaf {x y} {
    global open_leaves
    set best {}
    set best_distance 1e18
    foreach leaf $open_leaves {
        lassign [lindex $leaf 0] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# ============================================================================
# Spare cells
# ============================================================================

# A tie cell beside the given pins, all of them on its output
proc add_tie {group number pins x y} {
    global block db spare_tie spare_names
    set name spare_${group}_${number}_[regsub {_ASAP7_.*$} $spare_tie {}]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm $pins { $iterm connect $net }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_names $name
    return $net
}

# The logic of a group stands in an array of four columns 1 um apart, on
# every other row, around the centre, and the legalizer takes each cell to
# the nearest free site. Each flip-flop has a tie of its own, since its
# leaf can lie some way from the group.
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch $dbu
set spare_names  {}
set tie_nets     {}
set flop_leaves  {}

set logic_per_group 0
foreach {cell count} $spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "spares: no cell $cell" }
    if {![is_flop $master]} { incr logic_per_group $count }
}
set array_rows [expr {($logic_per_group + 3) / 4}]

set group 0
foreach centre $centres {
    lassign $centre pattern centre_x centre_y
    set number 0
    set logic 0
    set logic_pins {}

    foreach {cell count} $spare_cells {
        set master [$db findMaster $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${group}_${number}_[regsub {_ASAP7_.*$} $cell {}]
            set inst [odb::dbInst_create $block $master $name]
            lappend spare_names $name
            incr number

            if {[is_flop $master]} {
                lassign [nearest_leaf $centre_x $centre_y] location net
                lassign $location x y
                set x [expr {$x + 2 * $column_pitch}]
                lappend flop_leaves [list $name [$net getName]]
                lappend tie_nets [add_tie $group $number [input_pins $inst] $x [expr {$y + $row_height}]]
                incr number
            } else {
                set column [expr {$logic % 4}]
                set row    [expr {$logic / 4}]
                set x [expr {$centre_x + round(($column - 1.5) * $column_pitch)}]
                set y [expr {$centre_y + (2 * $row - $array_rows + 1) * $row_height}]
                foreach iterm [input_pins $inst] { lappend logic_pins [list $iterm $x $y] }
                incr logic
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }

    # The logic's ties take up to spare_tie_fanout pins each, in the order
    # of the cells, and stand one row above the cell of their middle pin.
    for {set first 0} {$first < [llength $logic_pins]} {incr first $spare_tie_fanout} {
        set pins [lrange $logic_pins $first [expr {$first + $spare_tie_fanout - 1}]]
        lassign [lindex $pins [expr {[llength $pins] / 2}]] iterm x y
        lappend tie_nets [add_tie $group $number [lmap pin $pins { lindex $pin 0 }] $x [expr {$y + $row_height}]]
        incr number
    }

    puts [format "spares: group %d of %s at %.2f %.2f um, %d cells" $group $pattern \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] $number]
    incr group
}
foreach pair $flop_leaves {
    puts "spares: [lindex $pair 0] beside leaf [lindex $pair 1]"
}

# ============================================================================
# Supplies, legalization and protection
# ============================================================================

global_connect
detailed_placement
check_placement -verbose

# Repair splits tie nets of many pins and may resize or take out cells
# that drive nothing, so the spares and their nets are dont_touch, and
# they are fixed where they stand.
foreach name $spare_names {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: [llength $spare_names] cells in $group groups, [llength $tie_nets] of them ties"
