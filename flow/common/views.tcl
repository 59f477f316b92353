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

# Open layers
# A layer listed in abstract_open_layers holds only supply pins, and its
# free tracks belong to the chip, so its obstructions are taken out.
if {$corner eq "slow" && [info exists abstract_open_layers]} {
    set file [open $build/views/$design.lef]
    set lines [split [read $file] \n]
    close $file
    set in_obstructions 0
    set open 0
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
        if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 ; set open 0 }
        if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set open [expr {$layer in $abstract_open_layers}]
        }
        if {!$open} { lappend kept $line }
    }
    set file [open $build/views/$design.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
