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

suppress_msg 1212

if {[catch {

# ============================================================================
# Libraries
# ============================================================================

# OpenSTA passes no clock edge through an ICG cell once its SE or ENA pin is
# a constant, because of the `when` condition on the GCLK arc, which leaves
# every register behind a clock gate untimed in shift mode. The sequential
# libraries are read from run-time copies without that condition.
set code [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    set source $libdir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    set file [open $source]
    set text [read $file]
    close $file
    if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        fail "no clock-gate condition found in $source"
    }
    set copy $work/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy

    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date.lib.gz
    }
}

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

# The top's constraints hold for the whole hierarchy. The partition's own
# constraints add only derates of library cells that the top does not
# instantiate, so those lines are taken from it.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set file [open $::env(FLAT_PARTITION_SDC)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        eval $line
    }
}
close $file
set_propagated_clock [all_clocks]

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
# Slack
# ============================================================================

# Port paths are kept for the record only. Their budgets refer to the mean
# clock arrival at the registers, which here takes in every partition's
# registers, where each level's own sign-off takes its own registers alone
# and judges those paths. The verdict rests on the paths between registers
# and macros, across the hierarchy.
set port_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set port_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $work/setup_ports.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $work/hold_ports.rpt

set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $work/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $work/hold.rpt
report_tns -digits 1 > $work/tns.rpt
report_tns -min -digits 1 >> $work/tns.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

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
puts [format "%s: %d partition copies, setup WNS %.1f ps, hold WNS %.1f ps between registers" \
    $label [llength $copies] $setup $hold]
puts [format "%s: with the port paths, which each level's sign-off judges, setup %.1f ps, hold %.1f ps" \
    $label $port_setup $port_hold]
puts "$label: $unannotated loaded drivers without parasitics and $partial partly without, listed in $work/annotation.rpt"
if {$unannotated > 0} {
    fail "$unannotated drivers with loads have no parasitics, listed in $work/annotation.rpt"
}
if {$unconstrained > 0} {
    fail "$unconstrained unconstrained endpoints, listed in $work/unconstrained.rpt"
}
if {$setup < 0 || $hold < 0} {
    fail [format "negative slack (setup %.1f ps, hold %.1f ps), paths in %s" $setup $hold $work]
}
puts "PASS: $label"
