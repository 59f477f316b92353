# ============================================================================
# view_typical.tcl : typical timing view of a block for sign-off
# ============================================================================

# Sign-off of the top times its typical corner with this view. The slow and
# fast views come from views.tcl.
set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set stage    $::env(VIEWS_STAGE)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [lindex $master 1]
}

foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
}
foreach master $macro_masters {
    read_liberty [lindex $master 2 0]
}

read_db $build/$stage.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
if {[info exists constraint_files]} {
    read_sdc [dict get $constraint_files func]
} else {
    read_sdc constraints/$design.func.sdc
}
set_propagated_clock [all_clocks]

# The clock port's driving cell would be counted into every arc of the
# model; the top drives the clock through its own tree.
set_input_transition 0 [get_property [lindex [all_clocks] 0] sources]

read_spef $build/$stage.spef
write_timing_model -library_name ${design}_typical $build/views/${design}_typical.lib
