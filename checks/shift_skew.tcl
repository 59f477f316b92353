# ============================================================================
# shift_skew.tcl : shift-mode skew between clk_mon and clk_dsp
# ============================================================================

# With the design (the FLAT_ variables of flat timing), a session times one
# corner into SKEW_RESULT. With SKEW_SUMMARY, it reads both corners' results
# instead and writes the stepping's figures.

set stepping $::env(SKEW_STEPPING)
set clocks   $::env(SKEW_CLOCKS)
set label    "shift skew $stepping"

proc fail {text} {
    puts "FAIL: $::label: $text"
    exit 1
}

if {[llength $clocks] != 2} {
    fail "SKEW_CLOCKS names [llength $clocks] clocks, not two"
}
set pairs  [list $clocks [lreverse $clocks]]
set checks {hold min setup max}
set kinds  {scan other}

proc other_clock {clock} {
    lindex [lsearch -inline -all -not -exact $::clocks $clock] 0
}

proc rounded {value} {
    format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]
}

proc slack_text {slack} {
    expr {$slack eq "none" ? "none" : [format "%.1f ps" $slack]}
}

# ============================================================================
# Summary of both corners
# ============================================================================

if {[info exists ::env(SKEW_SUMMARY)]} {
    set output $::env(SKEW_SUMMARY)
    file delete $output

    set inputs {}
    foreach path $::env(SKEW_RESULTS) {
        if {![file readable $path]} {
            fail "no result file $path"
        }
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[string trim $line] eq "" || [string match #* $line]} continue
            set corner [lindex $line 0]
            switch -- [lindex $line 1] {
                input   { if {[lrange $line 2 end] ni $inputs} { lappend inputs [lrange $line 2 end] } }
                hops    { set hop_count($corner) [lindex $line 2] }
                hop     { set hops($corner,[lindex $line 2],[lindex $line 6]) [lrange $line 2 end] }
                group   { set figures($corner,[join [lrange $line 2 5] ,]) [lrange $line 6 end] }
                limit   { set limit($corner,[lindex $line 2]) [lrange $line 3 end] }
                confirm { set confirm($corner,[lindex $line 2]) [lrange $line 3 end] }
                done    { set done($corner) 1 }
                default { fail "unreadable line in $path: $line" }
            }
        }
        close $file
    }

    # Every corner, group and confirmation must be there, so that a session
    # cut short cannot leave a figure out.
    foreach corner {slow fast} {
        if {![info exists done($corner)]} {
            fail "no $corner corner in the results ($::env(SKEW_RESULTS))"
        }
        if {![info exists hop_count($corner)] || [llength [array names hops $corner,*]] != $hop_count($corner)} {
            fail "the $corner corner does not list its hops between the clocks"
        }
        foreach pair $pairs {
            foreach {check side} $checks {
                foreach kind $kinds {
                    if {![info exists figures($corner,[join [list {*}$pair $check $kind] ,])]} {
                        fail "the $corner corner gives no [join $pair { to }] $check group of $kind paths"
                    }
                }
            }
        }
        foreach clock $clocks {
            if {![info exists limit($corner,$clock)]} {
                fail "the $corner corner gives no limit for $clock late"
            }
            if {[lindex $limit($corner,$clock) 0] ne "none" && ![info exists confirm($corner,$clock)]} {
                fail "the $corner corner did not confirm its limit for $clock late"
            }
        }
    }

    # Scan hops against the sign-off corners: hold at the fast one, setup at
    # the slow one. A later capture clock costs hold, a later launch clock
    # setup.
    proc worst_of {candidates} {
        set best {}
        foreach candidate $candidates {
            set slack [lindex $candidate 1]
            if {$slack eq "none"} continue
            if {![llength $best] || $slack < [lindex $best 1]} {
                set best $candidate
            }
        }
        return $best
    }
    proc tolerance {late corners} {
        set candidates {}
        foreach {check corner} $corners {
            if {$check eq "hold"} {
                set pair [list [other_clock $late] $late]
            } else {
                set pair [list $late [other_clock $late]]
            }
            lassign $::figures($corner,[join [list {*}$pair $check scan] ,]) count slack start end
            lappend candidates [list $corner $slack $check $pair $start $end]
        }
        return [worst_of $candidates]
    }

    set lines {}
    lappend lines "Shift-mode skew between [join $clocks { and }], stepping $stepping"
    lappend lines ""
    foreach input $inputs {
        lappend lines [join $input ": "]
    }
    lappend lines ""
    lappend lines "Hops between the clocks along the scan chains of the top and of every partition copy"
    lappend lines ""
    set found [lsort -dictionary [array names hops fast,*]]
    if {[lsort -dictionary [lmap name [array names hops slow,*] {string range $name 5 end}]] ne [lmap name $found {string range $name 5 end}]} {
        fail "the corners list different hops between the clocks"
    }
    foreach name $found {
        lassign $hops($name) chain launch capture start end
        lappend lines "chain $chain: $launch to $capture, $start to $end"
    }
    if {![llength $found]} {
        lappend lines "none"
    }
    lappend lines ""
    lappend lines "Worst path to each group of endpoints between the clocks, slack in ps. Scan paths end on a"
    lappend lines "scan input, other paths on a functional input, which shift mode does not capture."
    lappend lines ""
    set rows [list [list corner launch capture check paths kind slack startpoint endpoint]]
    foreach corner {fast slow} {
        foreach pair $pairs {
            foreach {check side} $checks {
                foreach kind $kinds {
                    lassign $figures($corner,[join [list {*}$pair $check $kind] ,]) count slack start end
                    lappend rows [list $corner {*}$pair $check $count $kind \
                        [expr {$slack eq "none" ? "none" : [format %.1f $slack]}] $start $end]
                }
            }
        }
    }
    set widths {}
    foreach column [lindex $rows 0] {
        lappend widths 0
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach row $rows {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }

    lappend lines ""
    lappend lines "Tolerance of each clock arriving late at its port, against the scan hops"
    lappend lines ""
    foreach clock $clocks {
        set signoff [tolerance $clock {hold fast setup slow}]
        set every   [tolerance $clock {hold fast hold slow setup fast setup slow}]
        foreach {name found} [list "sign-off corners (hold fast, setup slow)" $signoff "both corners, both checks" $every] {
            if {![llength $found]} {
                lappend lines [format "%s late, %s: no scan hop between the clocks limits it" $clock $name]
                continue
            }
            lassign $found corner slack check pair start end
            lappend lines [format "%s late, %s: %s ps (%s %s, %s, %s to %s)" \
                $clock $name [rounded $slack] $corner $check [join $pair { to }] $start $end]
        }
    }

    lappend lines ""
    lappend lines "Confirmation: each corner timed again with its own limit and 1 ps more as the clock's source latency"
    lappend lines ""
    foreach corner {fast slow} {
        foreach clock $clocks {
            set own [lindex $limit($corner,$clock) 0]
            if {$own eq "none"} {
                lappend lines [format "%s, %s late: no scan hop limits it" $corner $clock]
                continue
            }
            lassign $confirm($corner,$clock) at worst_at beyond worst_beyond
            lassign $limit($corner,$clock) own check launch capture
            lappend lines [format "%s, %s late: limit %s ps (%s %s to %s), worst slack %s ps at +%s ps and %s ps at +%s ps" \
                $corner $clock [rounded $own] $check $launch $capture [rounded $worst_at] [rounded $at] \
                [rounded $worst_beyond] [rounded $beyond]]
        }
    }

    set file [open $output w]
    puts $file [join $lines \n]
    close $file
    puts "PASS: $label: both corners in $output"
    exit 0
}

# ============================================================================
# One corner
# ============================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set work      $::env(FLAT_WORK)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set result    $::env(SKEW_RESULT)
set libdir    $::env(PLATFORM_DIR)/lib/NLDM
set label     "shift skew $stepping $corner"
file mkdir $work
file delete $result

if {$mode ne "shift"} {
    fail "mode $mode, not shift"
}
if {![info exists ::env(FLAT_REFERENCE)]} {
    fail "no reference file of the top alone (FLAT_REFERENCE)"
}

# Cap on the endpoints of one clock pair; reaching it would cut the list.
set path_limit 100000
set confirm_step 1.0

suppress_msg 1212

# ============================================================================
# Scan descriptions
# ============================================================================

# chain -> {tail after members}, with the escapes of the layout's names
# removed to match the netlist's
proc read_chains {path} {
    if {![file readable $path]} {
        fail "no scan description $path"
    }
    set chains {}
    set current ""
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\d+)\s+(\d+)\s+\d+\s+(\S+)\s*$} $line -> chain count tail]} {
            dict set chains $chain [dict create count $count tail $tail after "" members {}]
            set current $chain
        } elseif {[regexp {^# chain (\d+) ends on (\S+) after the partitions} $line -> chain flop]} {
            dict set chains $chain after [string map {\\ {}} $flop]
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> flop] && $current ne ""} {
            set members [dict get $chains $current members]
            lappend members [string map {\\ {}} $flop]
            dict set chains $current members $members
        } elseif {[string trim $line] ne "" && ![string match #* $line]} {
            fail "unreadable line in $path: $line"
        }
    }
    close $file
    if {![dict size $chains]} {
        fail "no chain in $path"
    }
    dict for {chain entry} $chains {
        if {[llength [dict get $entry members]] != [dict get $entry count]} {
            fail "chain $chain of $path lists [llength [dict get $entry members]] flops, its header [dict get $entry count]"
        }
    }
    return $chains
}

set top_chains       [read_chains $::env(SKEW_TOP_CHAINS)]
set partition_chains [read_chains $::env(SKEW_PARTITION_CHAINS)]

if {[catch {

source [file join [file dirname [info script]] flat_load.tcl]

foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "the constraints define no clock $clock"
    }
}

# Port paths are the tester's, and not part of any hop.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# ============================================================================
# Clock of every register
# ============================================================================

foreach pin [all_registers -clock_pins] {
    set names [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set domain([get_full_name [$pin instance]]) $names
}

proc clock_of {flop} {
    if {![info exists ::domain($flop)]} {
        fail "scan flop $flop is no register of the netlist"
    }
    if {[llength $::domain($flop)] != 1} {
        fail "scan flop $flop is clocked by [llength $::domain($flop)] clocks ($::domain($flop))"
    }
    lindex $::domain($flop) 0
}

# ============================================================================
# Hops between clocks along the chains
# ============================================================================

# {launch capture starts end chain}: starts lists the flops that may drive
# the hop. A chain passes the top's flops, then every partition copy, then the
# flop after the partitions, if any. Where a copy's place in the chain is
# not named, the hop into it may come from the last flop of any other copy,
# and those flops must share one clock.
set hops {}
proc hop {chain starts flop} {
    if {![llength $starts]} return
    set launch [lsort -unique [lmap start $starts {clock_of $start}]]
    if {[llength $launch] != 1} {
        fail "the flops before $flop run on several clocks ($launch)"
    }
    set capture [clock_of $flop]
    if {$launch ne $capture} {
        lappend ::hops [list $launch $capture $starts $flop/SI $chain]
    }
}

set copy_names [lmap copy $copies {get_full_name $copy}]
dict for {chain entry} $top_chains {
    set members [dict get $entry members]
    set after   [dict get $entry after]
    if {$after ne ""} {
        if {[lindex $members end] ne $after} {
            fail "chain $chain does not list $after, its flop after the partitions, last"
        }
        set members [lrange $members 0 end-1]
    }

    set previous {}
    foreach flop $members {
        hop $chain $previous $flop
        set previous [list $flop]
    }

    if {![regexp {^(.+)/scan_in\[\d+\]$} [dict get $entry tail] -> first]} {
        if {$after ne ""} {
            fail "chain $chain ends at [dict get $entry tail] and still names a flop after the partitions"
        }
        continue
    }
    if {$first ni $copy_names} {
        fail "chain $chain ends at [dict get $entry tail], which is no copy of $partition"
    }
    if {![dict exists $partition_chains $chain]} {
        fail "the partition has no chain $chain"
    }
    set inner [dict get $partition_chains $chain members]
    foreach copy $copy_names {
        if {$copy eq $first} {
            set starts $previous
        } else {
            set starts [lmap other [lsearch -all -inline -not -exact $copy_names $copy] {string cat $other / [lindex $inner end]}]
        }
        hop $chain $starts $copy/[lindex $inner 0]
        foreach from [lrange $inner 0 end-1] to [lrange $inner 1 end] {
            hop $chain [list $copy/$from] $copy/$to
        }
    }
    if {$after ne ""} {
        hop $chain [lmap copy $copy_names {string cat $copy / [lindex $inner end]}] $after
    }
}

# ============================================================================
# Paths between the clocks
# ============================================================================

# Worst path to each endpoint: {slack start end kind}, worst first
proc crossing_paths {launch capture side} {
    set found {}
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
        -group_path_count $::path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] >= $::path_limit} {
        fail "$launch to $capture has $::path_limit endpoints or more, and the list would be cut"
    }
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        lappend found [list [sta::time_sta_ui [$path slack]] \
            [get_full_name [[get_property $path startpoint] instance]] $end \
            [expr {[string match */SI $end] ? "scan" : "other"}]]
    }
    lsort -real -index 0 $found
}

proc worst {paths kind} {
    set own [lsearch -all -inline -exact -index 3 $paths $kind]
    if {![llength $own]} {
        return [list 0 none - -]
    }
    list [llength $own] {*}[lrange [lindex $own 0] 0 2]
}

set lines {}
lappend lines [list $corner input "top netlist" $::env(FLAT_TOP_NETLIST)]
lappend lines [list $corner input "partition netlist" $::env(FLAT_PARTITION_NETLIST)]
lappend lines [list $corner input "constraints" $::env(FLAT_SDC)]
lappend lines [list $corner input "$corner parasitics" "$::env(FLAT_TOP_SPEF), $::env(FLAT_PARTITION_SPEF)"]
lappend lines [list $corner hops [llength $hops]]
foreach entry $hops {
    lassign $entry launch capture starts end chain
    set start [expr {[llength $starts] == 1 ? [lindex $starts 0] : "the last flop of the copy before"}]
    lappend lines [list $corner hop $chain $launch $capture $start $end]
}

foreach pair $pairs {
    lassign $pair launch capture
    set expected {}
    foreach entry [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 1 $hops $capture] $launch] {
        dict set expected [lindex $entry 3] [lindex $entry 2]
    }
    foreach {check side} $checks {
        set paths [crossing_paths $launch $capture $side]

        # The timed scan hops must be exactly the chains' hops between these
        # clocks, each from the flop before it.
        set timed [lsearch -all -inline -exact -index 3 $paths scan]
        foreach path $timed {
            lassign $path slack start end
            if {![dict exists $expected $end]} {
                fail "$launch to $capture $check: a scan path $start to $end that is no hop of the chains"
            }
            if {$start ni [dict get $expected $end]} {
                fail "$launch to $capture $check: $end is driven by $start, not by the flop before it in the chain"
            }
        }
        set ends [lmap path $timed {lindex $path 2}]
        dict for {end starts} $expected {
            if {$end ni $ends} {
                fail "$launch to $capture $check: the chains' hop to $end is not timed"
            }
        }

        foreach kind $kinds {
            set figure [worst $paths $kind]
            lappend lines [list $corner group $launch $capture $check $kind {*}$figure]
            set figures($launch,$capture,$check,$kind) $figure
            puts [format "%s: %s to %s %s, %s paths: %d, worst slack %s" $label $launch $capture $check \
                $kind [lindex $figure 0] [slack_text [lindex $figure 1]]]
        }
        report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
            -group_path_count 5 -format full_clock_expanded -digits 1 > $work/${launch}_${capture}_$check.rpt
    }
}

# ============================================================================
# Limits and their confirmation
# ============================================================================

# A clock that arrives late by t takes t from the hold slack of the scan
# hops that it captures and from the setup slack of those that it launches.
proc limit_of {late} {
    set other [other_clock $late]
    set candidates {}
    foreach {check launch capture} [list hold $other $late setup $late $other] {
        set slack [lindex $::figures($launch,$capture,$check,scan) 1]
        if {$slack ne "none"} {
            lappend candidates [list $slack $check $launch $capture]
        }
    }
    if {![llength $candidates]} {
        return none
    }
    lindex [lsort -real -index 0 $candidates] 0
}

proc limit_slack {late} {
    set other [other_clock $late]
    set hold  [lindex [worst [crossing_paths $other $late min] scan] 1]
    set setup [lindex [worst [crossing_paths $late $other max] scan] 1]
    expr {min($hold eq "none" ? 1e30 : $hold, $setup eq "none" ? 1e30 : $setup)}
}

foreach clock $clocks {
    set found [limit_of $clock]
    lappend lines [list $corner limit $clock {*}$found]
    if {$found eq "none"} {
        puts "$label: no scan hop limits $clock late"
        continue
    }
    set own [lindex $found 0]
    set beyond [expr {$own + $confirm_step}]
    set_clock_latency -source $own [get_clocks $clock]
    set at_limit [limit_slack $clock]
    set_clock_latency -source $beyond [get_clocks $clock]
    set past_limit [limit_slack $clock]
    unset_clock_latency -source [get_clocks $clock]
    puts [format "%s: %s late by %s ps, worst slack %s ps; by %s ps, %s ps" \
        $label $clock [rounded $own] [rounded $at_limit] [rounded $beyond] [rounded $past_limit]]
    if {abs($at_limit) > 0.1 || $past_limit >= 0} {
        fail [format "%s late by its limit of %.1f ps leaves %.1f ps, and by %.1f ps %.1f ps" \
            $clock $own $at_limit $beyond $past_limit]
    }
    lappend lines [list $corner confirm $clock $own $at_limit $beyond $past_limit]
}

} message]} {
    fail "did not run: $message"
}

# ============================================================================
# Result
# ============================================================================

if {$unannotated > 0} {
    fail "$unannotated drivers with loads have no parasitics, listed in $work/annotation.rpt"
}
lappend lines [list $corner done]
set file [open $result w]
puts $file [join $lines \n]
close $file
puts "PASS: $label"
