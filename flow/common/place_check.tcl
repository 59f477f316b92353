# ============================================================================
# place_check.tcl : constraints, macros and supplies of the placed block
# ============================================================================

source flow/common/setup.tcl

set mode   $::env(CHECK_MODE)
set faults {}

load_stage 3_place

# ============================================================================
# Constraint names
# ============================================================================

# Every name pattern in an object query of the SDC must find something,
# unless the query says -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
            set options [lrange $args 0 end-1]
            foreach pattern $patterns {
                if {![llength [uplevel 1 [list ::checked_COMMAND -quiet {*}$options $pattern]]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        uplevel 1 [list ::checked_COMMAND {*}$args]
    }]
}
read_constraints $mode
foreach query $unmatched {
    lappend faults "[constraint_file $mode]: $query matches nothing"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# An endpoint that only a set_max_delay bounds, such as a reset synchronizer
# behind an asynchronous port, has a timed path and counts as constrained.
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set open_endpoints {}
foreach line [split $setup_report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match *unconstrained* $name] || [string match {\[*} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend open_endpoints $name
    }
}
if {[llength $open_endpoints]} {
    lappend faults "$mode: [llength $open_endpoints] unconstrained endpoints, first [lindex $open_endpoints 0]"
    puts [join $open_endpoints \n]
}

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend faults "macro $name has orientation [$inst getOrient], allowed $macro_orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [lindex $other 1]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [lindex $other 0]"
        }
    }
    lappend macros [list $name $box]
}

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.rpt}]} {
        lappend faults "supply net $net is not connected throughout"
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement is not legal: $message"
}

# ============================================================================
# Verdict
# ============================================================================

set report [open $build/reports/place_check_$mode.txt w]
foreach fault $faults { puts $report $fault }
close $report

if {[llength $faults]} {
    foreach fault $faults { puts "FAIL: $fault" }
    exit 1
}
puts "place check ($mode): constraints, endpoints, macros and supplies clean"
