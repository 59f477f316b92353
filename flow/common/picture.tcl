# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set stage    $::env(STAGE)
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
read_def $build/$stage.def

# Supply and tracks hidden, so that cells and signal wires show; about
# 1600 pixels across at any size of block
set hidden {}
foreach control {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref} {
    lappend hidden -display_option [list $control false]
}
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1600.0}] {*}$hidden $build/reports/$stage.png
