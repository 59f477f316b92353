# ============================================================================
# cts.tcl : clock tree, RAM clock pins on the register tree, repair
# ============================================================================

source flow/common/setup.tcl

load_stage 3_place
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ============================================================================
# Clock tree
# ============================================================================

# The RAM clock pins leave the clock net while the tree is built, or the
# tree builder gives the RAMs a tree of their own, clocked well before the
# flops. They join the nearest leaf of the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $ram_clock_pins $master]} continue
    set iterm [$inst findITerm [dict get $ram_clock_pins $master]]
    lappend ram_clocks $iterm
    $iterm disconnect
}

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5
set options {}
if {[llength [info procs hook_cts_options]]} { set options [hook_cts_options] }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable {*}$options

# Climbs from a tree buffer to the clock's source. A leaf behind a clock gate
# ends at the gate and must not clock a RAM, which is never gated.
proc ungated_buffer {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return 0 }
        set driver {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} { set driver [$source getInst] }
            }
            if {$driver eq "" && [llength [$net getBTerms]]} { return 1 }
        }
        if {$driver eq ""} { return 0 }
        set inst $driver
    }
    return 0
}

# Leaves are the ungated tree buffers that drive flops
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $clock_buffer_prefix* [$inst getName]]} continue
    if {![ungated_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        foreach sink [$net getITerms] {
            if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
                lappend leaves [list [$inst getLocation] $net]
                break
            }
        }
    }
}
if {[llength $ram_clocks] && ![llength $leaves]} { error "cts: no leaf buffer for the RAM clocks" }

foreach iterm $ram_clocks {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign [lindex $leaf 0] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [lindex $leaf 1]] }
    }

    # Each RAM gets a buffer of its own at its clock pin. Hung straight on a
    # leaf, the RAM pin and its wire slowed that leaf's edge past the clock
    # slew limit.
    set ram [$iterm getInst]
    set name [string map {. _} [$ram getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_ram_$name]
    set net [odb::dbNet_create $block clknet_ram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set macro_box [$ram getBBox]
    set offset [expr {[$block getDbUnitsPerMicron] * 2}]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} { set offset [expr {-$offset}] }
    $buffer setLocation [expr {$x + $offset}] $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$ram getName] clock joins [[lindex $best 1] getName] through [$buffer getName]"
}

global_connect

# Spare cells, for a level whose settings list them. They go in before
# repair, so that repair places its buffers around them.
if {[info exists spare_cells]} {
    source flow/stepping_c/spares.tcl
}

# ============================================================================
# Repair
# ============================================================================

set ::clock_tree_built 1
read_constraints
free_scan_enable
estimate_parasitics -placement

repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts.skew.txt
save_stage 4_cts
