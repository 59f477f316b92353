# ============================================================================
# handoff_sdc.tcl : working constraints resolved on a final layout
# ============================================================================

source flow/common/handoff_sdc_load.tcl

set working $::env(HANDOFF_WORKING_SDC)
set output  $::env(HANDOFF_SDC)
set mode    $::env(HANDOFF_MODE)

# ============================================================================
# Final layout
# ============================================================================

# The sign-off helper leaves the macros out of the mean clock arrival, and
# finds them by their LEF class.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [lindex $master 1]
}

# The hand-off netlist, so that the names written are its own
read_final_layout

# ============================================================================
# Working constraints
# ============================================================================

# Each port budget takes its reference register from the clock arrivals on
# the extracted wires, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $working
set_propagated_clock [all_clocks]

set references {}
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    set at    [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts "handoff-sdc: $name has no reference pin"
        continue
    }
    set pin [get_full_name [lindex $words $at+1]]
    lappend references [list reference $name $pin]
    puts [format "handoff-sdc: %s at %s from %s, mean arrival %.1f ps" $name $corner $pin [mean_clock_arrival $name]]
}

# ============================================================================
# Resolved constraints
# ============================================================================

write_sdc -no_timestamp -digits 4 $work/written.sdc

set file [open $work/written.sdc]
set text [read $file]
close $file

set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set file [open $output w]
puts $file "# $design.$mode.$corner.sdc : $title, $corner corner, resolved for the hand-off"
puts $file "#"
puts $file "# Working constraints  $working"
puts $file "# Final layout         $build/6_final.v, 6_final.spef"
puts $file "# Libraries            ASAP7 $code"
puts $file "# Units                ps, fF"
puts -nonewline $file $text
close $file

set figures $::env(HANDOFF_FIGURES)
write_figures $figures
set file [open $figures a]
puts $file [join $references \n]
close $file
puts "handoff-sdc: $output"
