# ============================================================================
# handoff_sdc_load.tcl : libraries and figures of the hand-off timing
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
set work     $::env(HANDOFF_WORK)
file mkdir $work

set level $design
if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
}
source flow/$level/config.tcl

# A top names the views of its own stepping's partition, since the
# settings take the views beside its build folder.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
    set macro_masters [list \
        [list cne_subcarrier $partition_views/cne_subcarrier.lef \
            [list $partition_views/cne_subcarrier_slow.lib $partition_views/cne_subcarrier_fast.lib]]]
}

proc fail {text} {
    puts "FAIL: handoff-sdc $::env(HANDOFF_LABEL): $text"
    exit 1
}

# ============================================================================
# Libraries
# ============================================================================

# Sign-off times each corner in a session of its own, and the helper takes
# as reference of the port budgets the register nearest the mean arrival at
# every corner loaded. Each session here loads one corner, so that the
# helper picks the register as in sign-off.
set corner $::env(HANDOFF_CORNER)
set codes  {slow SS fast FF}
if {![dict exists $codes $corner]} {
    fail "no corner $corner, only [join [dict keys $codes] { or }]"
}
set code [dict get $codes $corner]
define_corners $corner

# OpenSTA passes no clock edge through an ICG cell once its SE or ENA pin is
# a constant, because of the `when` condition on the GCLK arc, and the shift
# mode would leave every register behind a clock gate out of the mean
# arrival. The sequential libraries are read from run-time copies without
# that condition, as in the project's flat timing.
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
foreach master $macro_masters {
    read_liberty [lindex $master 2 [expr {$corner eq "slow" ? 0 : 1}]]
}

# ============================================================================
# Final layout
# ============================================================================

proc read_final_layout {} {
    global build design
    read_verilog $build/6_final.v
    link_design $design
    read_spef $build/6_final.spef
}

# ============================================================================
# Figures
# ============================================================================

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return none
    }
    format %.3f $value
}

# Worst slack of the paths that the options select, or none
proc worst_slack {side args} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    slack_text $worst
}

# The clocks, the worst setup and hold of each clock's paths and of all
# paths, and the worst setup and hold at every port and register input.
# Each line is a key and its values, in ps.
proc write_figures {file_name} {
    set corner $::corner
    set file [open $file_name w]
    foreach clock [all_clocks] {
        set name    [get_name $clock]
        set sources [lsort [lmap source [get_property $clock sources] { get_property $source full_name }]]
        puts $file [list clock $name [format %.3f [get_property $clock period]] $sources]
        puts $file [list group $name $corner \
            [worst_slack max -path_group $name] [worst_slack min -path_group $name]]
    }
    puts $file [list group all $corner [worst_slack max] [worst_slack min]]
    foreach object [concat [all_inputs] [all_outputs] [all_registers -data_pins]] {
        puts $file [list pin [get_property $object full_name] \
            [slack_text [get_property $object slack_max]] [slack_text [get_property $object slack_min]]]
    }
    close $file
}
