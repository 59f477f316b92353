# ============================================================================
# flat_timing.tcl : flat setup and hold of both levels
# ============================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set work      $::env(FLAT_WORK)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set libdir    $::env(PLATFORM_DIR)/lib/NLDM
set label     "flat timing $mode $corner"
file mkdir $work

proc fail {text} {
    puts "FAIL: $::label: $text"
    exit 1
}

# Worst slack of the paths that the options select, or none
proc worst_slack {side args} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side {*}$args] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}

proc slack_text {slack} {
    expr {$slack > 1e6 ? "none" : [format "%.1f ps" $slack]}
}

if {![info exists ::env(FLAT_REFERENCE)]} {
    fail "no reference file of the top alone (FLAT_REFERENCE)"
}

suppress_msg 1212

if {[catch {

source [file join [file dirname [info script]] flat_load.tcl]

# ============================================================================
# Period
# ============================================================================

# FLAT_PERIOD names a clock and the stepping's period of it in ps, so that
# a session on another stepping's constraints fails.
set period_line ""
if {[info exists ::env(FLAT_PERIOD)] && [string trim $::env(FLAT_PERIOD)] ne ""} {
    lassign $::env(FLAT_PERIOD) period_clock period_ps
    set clock [get_clocks -quiet $period_clock]
    if {![llength $clock]} {
        fail "the constraints define no clock $period_clock"
    }
    set found [get_property $clock period]
    if {abs($found - $period_ps) > 0.5} {
        fail [format "%s has a period of %.1f ps, the stepping's is %s ps" $period_clock $found $period_ps]
    }
    set period_line [format "%s: %s period %.1f ps, the stepping's" $label $period_clock $found]
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# An endpoint without a constraint would drop out of the worst slack. The
# setup check also lists endpoints that only a set_max_delay bounds (the
# reset synchronizers), so an endpoint counts only where no timed path
# reaches it.
check_setup -verbose -unconstrained_endpoints > $work/unconstrained.rpt
set file [open $work/unconstrained.rpt]
set unconstrained 0
foreach line [split [read $file] \n] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![llength [find_timing_paths -to $pin -path_delay max]]} {
        incr unconstrained
    }
}
close $file

# ============================================================================
# Port references
# ============================================================================

# For the record, the reference that the flat netlist would give
set references {}
foreach name [lsort [array names top_reference]] {
    set words [at_mean_arrival_all_registers $name]
    set at [lsearch -exact $words -reference_pin]
    set nearest [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]
    lappend references [format "%s: %s ports against %s, mean arrival %.1f ps at the top's registers alone, %.1f ps at all registers (nearest %s)" \
        $label $name $top_reference($name) $top_mean($name) [mean_clock_arrival $name] $nearest]
}

# ============================================================================
# Slack
# ============================================================================

# Port paths
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set port_setup [expr {min([worst_slack max -from $inputs], [worst_slack max -to $outputs])}]
set port_hold  [expr {min([worst_slack min -from $inputs], [worst_slack min -to $outputs])}]
foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -from $inputs -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $work/${name}_ports.rpt
    report_checks -path_delay $side -to $outputs -group_path_count 5 -format full_clock_expanded \
        -digits 1 >> $work/${name}_ports.rpt
}

# Paths between registers and macros
set_false_path -from $inputs
set_false_path -to $outputs

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $work/hold.rpt
report_tns -digits 1 > $work/tns.rpt
report_tns -min -digits 1 >> $work/tns.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The same by level of start and end, against each level's own sign-off
set copy_names [lmap copy $copies {get_full_name $copy}]
set inside  {}
set outside {}
foreach cell [all_registers -cells] {
    if {[lindex [split [get_full_name $cell] /] 0] in $copy_names} {
        lappend inside $cell
    } else {
        lappend outside $cell
    }
}
set classes [list "partition" $inside $inside "top" $outside $outside \
    "top to partition" $outside $inside "partition to top" $inside $outside]
foreach side {max min} {
    set by_level($side) {}
    foreach {class from to} $classes {
        lappend by_level($side) "$class [slack_text [worst_slack $side -from $from -to $to]]"
    }
}

} message]} {
    fail "did not run: $message"
}

# ============================================================================
# Verdict
# ============================================================================

# An unconstrained design reports an infinite worst slack.
foreach {check slack} [list setup $setup hold $hold] {
    if {$slack > 1e6} {
        fail "no constrained $check path"
    }
}
if {$period_line ne ""} {
    puts $period_line
}
puts [format "%s: %d partition copies, setup WNS %.1f ps, hold WNS %.1f ps between registers" \
    $label [llength $copies] $setup $hold]
puts "$label: setup between registers by level: [join $by_level(max) {, }]"
puts "$label: hold between registers by level: [join $by_level(min) {, }]"
puts "$label: port paths setup WNS [slack_text $port_setup], hold WNS [slack_text $port_hold]"
foreach line $references {
    puts $line
}
puts "$label: $unannotated loaded drivers without parasitics and $partial partly without, listed in $work/annotation.rpt"
if {$unannotated > 0} {
    fail "$unannotated drivers with loads have no parasitics, listed in $work/annotation.rpt"
}
if {$unconstrained > 0} {
    fail "$unconstrained unconstrained endpoints, listed in $work/unconstrained.rpt"
}
if {$setup < 0 || $hold < 0} {
    fail [format "negative slack between registers (setup %.1f ps, hold %.1f ps), paths in %s" $setup $hold $work]
}
if {$port_setup < 0 || $port_hold < 0} {
    fail [format "negative slack on port paths (setup %s, hold %s), paths in %s/setup_ports.rpt and hold_ports.rpt" \
        [slack_text $port_setup] [slack_text $port_hold] $work]
}
puts "PASS: $label"
