# ============================================================================
# flat_reference.tcl : clock reference of the top's port budgets
# ============================================================================

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set work     $::env(FLAT_WORK)
set top      $::env(FLAT_TOP)
set output   $::env(FLAT_REFERENCE)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set label    "flat timing $mode $corner"
file mkdir $work
file delete $output

proc fail {text} {
    puts "FAIL: $::label: $text"
    exit 1
}

suppress_msg 1212

# Budgets that do not refer to the mean clock arrival need no reference,
# and an empty file says so.
set file [open $::env(FLAT_SDC)]
set uses_mean [regexp {\mat_mean_arrival\M} [read $file]]
close $file
if {!$uses_mean} {
    close [open $output w]
    puts "$label: the top's port budgets do not refer to the mean clock arrival"
    exit 0
}

if {[catch {

# ============================================================================
# Top alone
# ============================================================================

# The partition is a block with its own LEF and Liberty views, as in the
# top's sign-off, so that its clock pins stay out of the mean.
source [file join [file dirname [info script]] flat_libraries.tcl]
read_liberty $::env(FLAT_PARTITION_LIB)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(FLAT_PARTITION_LEF)

read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top
read_spef $::env(FLAT_TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Reference of each clock
# ============================================================================

set lines {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    set at    [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "$name has no reference pin at the top's registers"
    }
    set pin  [get_full_name [lindex $words $at+1]]
    set mean [mean_clock_arrival $name]
    lappend lines [list set top_reference($name) $pin] [list set top_mean($name) $mean]
    puts [format "%s: %s reference of the top alone %s, mean arrival %.1f ps" $label $name $pin $mean]
}
if {![llength $lines]} {
    fail "no clock reaches the top's registers"
}
puts [format "%s: top alone, worst slack setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

} message]} {
    fail "the top alone did not run: $message"
}

set file [open $output w]
puts $file [join $lines \n]
close $file
