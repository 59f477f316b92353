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
if {$corner eq "slow"} {
    if {[llength [info procs hook_write_abstract]]} {
        hook_write_abstract $build/views/$design.lef
    } else {
        write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    }
}
