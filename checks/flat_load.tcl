# ============================================================================
# flat_load.tcl : both levels' netlists, parasitics and constraints
# ============================================================================

# Sourced by the flat checks, which set corner, mode, work, top, partition
# and libdir and define fail. Leaves the partition copies in copies, the
# top's own reference pins (if any) in top_reference and the counts of
# drivers without parasitics in unannotated and partial.

# ============================================================================
# Libraries
# ============================================================================

source [file join [file dirname [info script]] flat_libraries.tcl]

# The RAM macros have a typical view only, used at both corners.
foreach ram {fakeram7_128x64 fakeram_256x128} {
    read_liberty $libdir/$ram.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design $top]} {
    fail "the netlists do not link"
}

set copies [get_cells -filter "ref_name == $partition" *]
if {![llength $copies]} {
    fail "no instance of $partition in $top"
}

read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_PARTITION_SPEF)
}
report_parasitic_annotation -report_unannotated > $work/annotation.rpt
set file [open $work/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $text \
        -> unannotated listed partial]} {
    fail "no parasitic annotation report"
}

# Unconnected outputs (such as the carry outputs of adders) have no
# parasitics and do not matter. A driver with loads and no parasitics means
# that a parasitics file did not match its netlist.
set unloaded 0
foreach name [split [string trim $listed] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL"} continue
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -of_objects $net]] < 2} {
        incr unloaded
    }
}
set unannotated [expr {$unannotated - $unloaded}]

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean clock arrival at the top's own registers,
# as the top's sign-off takes it, where the flat netlist would add every
# partition register to the mean. With FLAT_REFERENCE the top's constraints
# are read from a run-time copy in which at_mean_arrival gives the reference
# pin that the top alone chose (flat_reference.tcl).
proc take_top_reference {} {
    catch {rename ::at_mean_arrival_all_registers {}}
    rename ::at_mean_arrival ::at_mean_arrival_all_registers
    proc ::at_mean_arrival {clock} {
        set name [get_name [get_clocks $clock]]
        if {![info exists ::top_reference($name)]} {
            error "the top alone gave no reference pin for $name"
        }
        set pin [sta::find_pin $::top_reference($name)]
        if {$pin eq "NULL"} {
            error "no pin $::top_reference($name) in the flat netlist"
        }
        return [list -clock $name -reference_pin $pin]
    }
}

# The top's constraints hold for the whole hierarchy. The partition's own
# constraints add only derates of library cells that the top does not
# instantiate, so those lines are taken from it.
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_REFERENCE)]} {
    source $::env(FLAT_REFERENCE)
}
if {[array exists top_reference]} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regsub -line {^\s*source\s+\S*/sdc\.tcl\s*$} $text "&\ntake_top_reference" text]} {
        fail "$sdc does not source the clock-arrival helper"
    }
    set sdc $work/[file tail $sdc]
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}
read_sdc $sdc
set file [open $::env(FLAT_PARTITION_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        eval $line
    }
}
close $file
set_propagated_clock [all_clocks]
