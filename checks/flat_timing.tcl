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
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no parasitic annotation report"
}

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

# ============================================================================
# Slack
# ============================================================================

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
puts [format "%s: %d partition copies, setup WNS %.1f ps, hold WNS %.1f ps" \
    $label [llength $copies] $setup $hold]
puts "$label: $unannotated drivers without parasitics and $partial partly without, listed in $work/annotation.rpt"
if {$setup < 0 || $hold < 0} {
    fail [format "negative slack (setup %.1f ps, hold %.1f ps), paths in %s" $setup $hold $work]
}
puts "PASS: $label"
