# ============================================================================
# report.tcl : timing of a saved stage in one mode
# ============================================================================

source flow/common/setup.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

# Each mode is timed in a session of its own. A second SDC read into the
# same session keeps whatever the first set and the second does not
# reset, such as the shift mode's input delays on the scan ports, which the
# functional mode bounds by set_max_delay alone.
load_stage $stage
if {$stage ne "3_place"} { set ::clock_tree_built 1 }

# The port budgets take their reference register from the clock arrivals
# at the time the SDC is read. The final stage reads it on the extracted
# wires, and the earlier stages before their estimates, in the order of the
# stage scripts.
if {$stage eq "6_final"} {
    read_spef $build/6_final.spef
}
# A stepping with constraints of its own names them in REPORT_SDC.
if {[info exists ::env(REPORT_SDC)]} {
    read_sdc $::env(REPORT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_constraints $mode
}

switch $stage {
    3_place - 4_cts  { estimate_parasitics -placement }
    5_global_route   { estimate_parasitics -global_routing }
}

report_stage ${stage}_$mode
