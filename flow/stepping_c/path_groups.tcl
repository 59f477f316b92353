# ============================================================================
# path_groups.tcl : final-layout timing by path group
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM

set level $design
if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
}
source flow/$level/config.tcl

# A top timed against another stepping's partition names that partition's
# views here, since stepping A's settings take the views beside the build
# folder.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
    set macro_masters [list \
        [list cne_subcarrier $partition_views/cne_subcarrier.lef \
            [list $partition_views/cne_subcarrier_slow.lib $partition_views/cne_subcarrier_fast.lib]]]
}

# ============================================================================
# Libraries
# ============================================================================

# Setup is read at the slow corner and hold at the fast one. GROUP_CORNER
# keeps one of them for a session of its own.
set corners {slow SS fast FF}
if {[info exists ::env(GROUP_CORNER)] && $::env(GROUP_CORNER) ne "both"} {
    set corners [list $::env(GROUP_CORNER) [dict get $corners $::env(GROUP_CORNER)]]
}
define_corners {*}[dict keys $corners]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [lindex $master 1]
}

foreach {corner code} $corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date.lib.gz
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner [lindex $master 2 [expr {$corner eq "slow" ? 0 : 1}]]
    }
}

# ============================================================================
# Final layout and constraints
# ============================================================================

# The port budgets take their reference register from the clock arrivals
# on the extracted wires, so the parasitics come before the SDC. The
# register is the one nearest the mean at the session's corners, so a
# session of one corner can move the port groups by a picosecond or so
# against a session of both.
read_db $build/6_final.odb
source $platform/setRC.tcl
read_spef $build/6_final.spef
set ::clock_tree_built 1
set sdc $::env(GROUP_SDC)
read_sdc $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Path groups
# ============================================================================

# Each group is a list of rules, and an endpoint joins the first group that
# one of its rules takes. A rule holds conditions that must all be met:
# "to" on the endpoint pin, "from" on the startpoint of the endpoint's
# worst setup path, "to_port" and "from_port" on ports only. A group
# without rules takes every endpoint that is left. The groups of macros,
# ports, crossings and partition pins come ahead of those of modules, so
# that a path that a RAM's clock-to-output, a port budget or a partition's
# view sets is counted there.
set group_rules {
    cne_subcarrier {
        sram_writes    {{to {u_bank_*.u_macro/* u_capture.u_capture_ram.u_macro/*}}}
        sram_reads     {{from {u_bank_*.u_macro/* u_capture.u_capture_ram.u_macro/*}}}
        ports          {{from_port *} {to_port *}}
        noise_sums     {{to u_spectra.u_noise_*}}
        cross_spectra  {{to u_spectra.u_cross_*}}
        butterflies    {{to u_engine_*.u_butterfly*}}
        other          {}
    }
    zorilla_cne {
        scan_reset     {{from_port {scan_in* rst_*}} {to_port scan_out*}}
        monitor_ports  {{from_port mon_*} {to_port mon_*}}
        crossings      {{to {u_cfg_fifo.u_sync_*.sync_meta*/D u_res_fifo.u_sync_*.sync_meta*/D}}
                        {from {u_cfg_fifo.g_word*word_data* u_res_fifo.g_word*word_data*}
                         to   {u_cfg_fifo.read_data* u_res_fifo.read_data*}}}
        partition_pins {{to u_sc*/*} {from u_sc*/*}}
        tap_hops       {{to u_tap_pipe.*} {from u_tap_pipe.*} {to_port tap_*} {from_port tap_*}}
        gather         {{to u_gather*}}
        configuration  {{to {u_cfg_* u_mon_rx*}}}
        ir_scale       {{to u_ir_scale*}}
        other          {}
    }
}
set groups [dict get $group_rules $design]

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc rule_takes {rule end start} {
    lassign $end end_name end_port
    lassign $start start_name start_port
    dict for {condition patterns} $rule {
        switch $condition {
            to        { set met [matches $end_name $patterns] }
            from      { set met [expr {$start_name ne "" && [matches $start_name $patterns]}] }
            to_port   { set met [expr {$end_port && [matches $end_name $patterns]}] }
            from_port { set met [expr {$start_port && [matches $start_name $patterns]}] }
        }
        if {!$met} { return 0 }
    }
    return 1
}

# Group of an endpoint, and the later groups that would also take it. The
# endpoint and the startpoint each come as a name and a port flag.
proc classify {end start} {
    set taken {}
    dict for {group rules} $::groups {
        if {![llength $rules]} {
            if {![llength $taken]} { lappend taken $group }
            continue
        }
        foreach rule $rules {
            if {[rule_takes $rule $end $start]} { lappend taken $group ; break }
        }
    }
    return $taken
}

# ============================================================================
# Worst path of each endpoint
# ============================================================================

# {endpoint name} -> {slack startpoint port}, over every clock and exception
# group. A path object lasts only until the next search, so its figures
# are copied out at once.
proc worst_paths {side scene} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            set start [get_property $path startpoint]
            dict set worst $name [list $slack [get_full_name $start] [$start is_top_level_port]]
        }
    }
    return $worst
}

set scenes [dict keys $corners]
set checks {}
if {"slow" in $scenes} { dict set checks setup {max slow} }
if {"fast" in $scenes} { dict set checks hold {min fast} }

dict for {check setting} $checks {
    dict set worst $check [worst_paths {*}$setting]
}

# ============================================================================
# Group of each endpoint
# ============================================================================

# Endpoints are grouped by their worst setup path at the slow corner. A
# session of the fast corner alone reads the grouping that the slow session
# wrote to GROUP_MEMBERS: the RAM macros have one view for both corners, so
# at FF their paths are the worst at more endpoints, and a grouping of its
# own would move them between groups.
set members_file [expr {[info exists ::env(GROUP_MEMBERS)] ? $::env(GROUP_MEMBERS) : ""}]
set membership {}
set overlaps {}
if {"slow" ni $scenes && $members_file ne ""} {
    set file [open $members_file]
    foreach line [split [string trim [read $file]] \n] {
        dict lappend membership {*}$line
    }
    close $file
    set listed [tcl::mathop::+ {*}[lmap {group names} $membership { llength $names }]]
    if {$listed != [sta::endpoint_count]} {
        error "$members_file lists $listed endpoints, the layout has [sta::endpoint_count]: time the slow corner first"
    }
    set grouping "grouping read from $members_file"
} else {
    set setup_paths [worst_paths max [lindex $scenes 0]]
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {[dict exists $setup_paths $name]} {
            set start [lrange [dict get $setup_paths $name] 1 2]
        } elseif {[dict exists $worst hold $name]} {
            set start [lrange [dict get $worst hold $name] 1 2]
        } else {
            dict lappend membership untimed $name
            continue
        }
        set taken [classify [list $name [$pin is_top_level_port]] $start]
        dict lappend membership [lindex $taken 0] $name
        if {[llength $taken] > 1} {
            dict incr overlaps [join $taken " over "]
        }
    }
    set grouping "grouped by the worst setup path at [lindex $scenes 0]"
    if {"slow" in $scenes && $members_file ne ""} {
        set file [open $members_file w]
        dict for {group names} $membership {
            foreach name $names { puts $file [list $group $name] }
        }
        close $file
    }
}

proc members {group} {
    expr {[dict exists $::membership $group] ? [dict get $::membership $group] : {}}
}

# ============================================================================
# Report
# ============================================================================

set report $::env(GROUP_REPORT)
set file [open $report w]
puts $file "design $design, settings $level, layout $build/6_final.odb"
puts $file "constraints $sdc"
puts $file "corners [join $scenes { }], $grouping"
foreach master $macro_masters {
    puts $file "macro views [lindex $master 0]: [join [lindex $master 2] { }]"
}
foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    if {[dict exists $reference -reference_pin]} {
        puts $file "port budgets of [get_name $clock] from [get_full_name [dict get $reference -reference_pin]]"
    }
}
puts $file ""

# Summary per group
set group_worst {}
dict for {check paths} $worst {
    lassign [dict get $checks $check] side scene
    puts $file "$check at $scene"
    puts $file [format "%-16s %9s %7s %8s %11s %12s" group endpoints timed failing worst_ps tns_ps]
    set total_tns 0.0
    dict for {group rules} $groups {
        set timed 0
        set failing 0
        set tns 0.0
        set worst_slack ""
        foreach name [members $group] {
            if {![dict exists $paths $name]} continue
            set slack [lindex [dict get $paths $name] 0]
            incr timed
            if {$slack < 0} {
                incr failing
                set tns [expr {$tns + $slack}]
            }
            if {$worst_slack eq "" || $slack < $worst_slack} {
                set worst_slack $slack
                dict set group_worst $check $group [list $name {*}[dict get $paths $name]]
            }
        }
        set total_tns [expr {$total_tns + $tns}]
        set shown [expr {$worst_slack eq "" ? "none" : [format %.1f $worst_slack]}]
        puts $file [format "%-16s %9d %7d %8d %11s %12.1f" $group [llength [members $group]] $timed $failing $shown $tns]
    }
    puts $file [format "sum of the groups' TNS %.1f ps, the engine's TNS %.1f ps, worst slack %.1f ps" \
        $total_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $file ""
}

# Endpoints left to other, and those that more than one group would take
puts $file "endpoints [sta::endpoint_count], in no named group (other) [llength [members other]]"
if {[dict size $overlaps]} {
    puts $file "endpoints that a later group would also take:"
    dict for {pair count} $overlaps {
        puts $file [format "  %6d  %s" $count $pair]
    }
}

# Endpoints without a timed path at either check, by name with the bit
# indices folded
puts $file "endpoints without a timed path [llength [members untimed]]"
set kinds {}
foreach name [members untimed] {
    dict incr kinds [regsub -all {\[[0-9]+\]} [regsub {^_[0-9]+_/} $name {_N_/}] {[*]}]
}
dict for {kind count} $kinds {
    puts $file [format "  %6d  %s" $count $kind]
}
puts $file ""

# Worst endpoints of each group
dict for {check paths} $worst {
    dict for {group rules} $groups {
        set ranked {}
        foreach name [members $group] {
            if {[dict exists $paths $name]} { lappend ranked [list $name {*}[dict get $paths $name]] }
        }
        if {![llength $ranked]} continue
        puts $file "$check $group, worst endpoints"
        foreach entry [lrange [lsort -real -index 1 $ranked] 0 9] {
            lassign $entry name slack start
            puts $file [format "  %8.1f  %s  from  %s" $slack $name $start]
        }
    }
    puts $file ""
}
close $file

# Worst path of each failing group
dict for {check worst_ends} $group_worst {
    lassign [dict get $checks $check] side scene
    dict for {group entry} $worst_ends {
        lassign $entry end slack start start_port
        if {$slack >= 0} continue
        set through [expr {$start_port ? [get_ports $start] : [sta::find_pin $start]}]
        set file [open $report a]
        puts $file "============================================================================"
        puts $file "worst $check path of $group"
        puts $file "============================================================================"
        close $file
        report_checks -path_delay $side -scenes $scene -through $through -to [sta::find_pin $end] \
            -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $report
    }
}
