# ============================================================================
# picture.tcl : stepping D's rerouted nets over the partition
# ============================================================================

set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
source flow/$::env(LEVEL)/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [lindex $master 1]
}
read_def $build/6_final.def

# Routing shown grey, and the change selected
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true

# The clock leaf, which keeps its wires and only gains the flag's pin, would
# cover the flag, so it is left out.
set file [open $build/reports/6_eco.nets.txt]
foreach net [split [string trim [read $file]] \n] {
    if {[string match clknet* $net]} continue
    select -type Net -name $net
}
close $file
set file [open $build/spares_used.txt]
foreach line [split [string trim [read $file]] \n] {
    if {[string match #* $line]} continue
    select -type Inst -name [lindex $line 0]
}
close $file

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
save_image -area [list 0 0 $width [expr {[$die dy] / double($dbu)}]] -resolution [expr {$width / 1600.0}] \
    $build/reports/6_final_change.png
exit
