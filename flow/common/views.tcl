# ============================================================================
# views.tcl : abstract and timing view of a block, one corner a session
# ============================================================================

source flow/common/setup.tcl

set stage  $::env(VIEWS_STAGE)
set corner $::env(VIEW_CORNER)
file mkdir $build/views

load_stage $stage
if {$stage ni {2_floorplan 3_place}} { set ::clock_tree_built 1 }
read_constraints

# The clock port's driving cell would be counted into every arc of the
# model; the top drives the clock through its own tree.
set_input_transition 0 [get_property [lindex [all_clocks] 0] sources]

if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib

# Supply pins in segments
# The top's drop analysis draws a block's current at the centre of each of
# its supply pin shapes. The block's own straps feed each M6 pin along its
# whole length, so each pin is written as segments of one strap pitch, and
# the current is drawn along the pin as the block's grid draws it. The
# metal is the same.
set block [ord::get_db_block]
if {[info exists supply_pin_segment]} {
    set segment [expr {round($supply_pin_segment * [$block getDbUnitsPerMicron])}]
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            set boxes [lmap box [$pin getBoxes] {
                list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            odb::dbBPin_destroy $pin
            set rest [odb::dbBPin_create $bterm]
            $rest setPlacementStatus FIRM
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$x1 - $x0 <= 2 * $segment} {
                    odb::dbBox_create $rest $layer $x0 $y0 $x1 $y1
                    continue
                }
                set strap [odb::dbBPin_create $bterm]
                $strap setPlacementStatus FIRM
                for {set x $x0} {$x < $x1} {incr x $segment} {
                    odb::dbBox_create $strap $layer $x $y0 [expr {min($x + $segment, $x1)}] $y1
                }
            }
        }
    }
}

if {$corner eq "slow"} {
    if {[llength [info procs hook_write_abstract]]} {
        hook_write_abstract $build/views/$design.lef
    } else {
        write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    }
}

# Obstructions over the pins and on open layers
# The abstract repeats each signal pin's own metal as an obstruction, and
# the top's wire that ends on the pin then breaks the end-of-line keep-out
# against its own net. Obstructions that lie on a pin, no wider than it,
# are taken out. A layer listed in abstract_open_layers holds only supply
# pins, and its free tracks belong to the chip, so its obstructions are
# taken out as well.
if {$corner eq "slow"} {
    set file [open $build/views/$design.lef]
    set lines [split [read $file] \n]
    close $file

    set pin_shapes {}
    set in_pin 0
    set supply 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+\S+} $line]} { set in_pin 1 ; set supply 0 }
        if {$in_pin && [regexp {^\s*END\s+\S+} $line] && ![regexp {^\s*END\s*$} $line]} { set in_pin 0 }
        if {$in_pin && [regexp {USE\s+(POWER|GROUND)} $line]} { set supply 1 }
        if {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set pin_layer $layer }
        if {$in_pin && !$supply && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            dict lappend pin_shapes $pin_layer [list $x0 $y0 $x1 $y1]
        }
    }

    set in_obstructions 0
    set layer ""
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 ; set layer "" }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {[info exists abstract_open_layers] && $layer in $abstract_open_layers} continue
        }
        if {$in_obstructions && $layer ne ""} {
            if {[info exists abstract_open_layers] && $layer in $abstract_open_layers} continue
            if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] && [dict exists $pin_shapes $layer]} {
                set on_pin 0
                foreach pin [dict get $pin_shapes $layer] {
                    lassign $pin px0 py0 px1 py1
                    if {$x0 >= $px1 || $x1 <= $px0 || $y0 >= $py1 || $y1 <= $py0} continue
                    if {$px1 - $px0 < $py1 - $py0} {
                        set on_pin [expr {$x0 >= $px0 - 0.001 && $x1 <= $px1 + 0.001}]
                    } else {
                        set on_pin [expr {$y0 >= $py0 - 0.001 && $y1 <= $py1 + 0.001}]
                    }
                    if {$on_pin} break
                }
                if {$on_pin} { incr dropped ; continue }
            }
        }
        lappend kept $line
    }
    puts "abstract: $dropped obstructions over signal pins taken out"

    set file [open $build/views/$design.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
