# ============================================================================
# clock_figures.tcl : clock insertion delay and skew of both levels
# ============================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set work      $::env(FLAT_WORK)
set top       $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set libdir    $::env(PLATFORM_DIR)/lib/NLDM
set label     "clock figures $mode $corner"
file mkdir $work

proc fail {text} {
    puts "FAIL: $::label: $text"
    exit 1
}

# {clock late}: late arrival of each clock's rising edge at the pin, in ps
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found {}
    foreach line [split [string trim $text] \n] {
        set line [string trim $line]
        if {![regexp {^(?:\((\S+) ([\^v])\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line \
                -> clock edge rise_early rise_late]} {
            fail "cannot read the arrival line '$line' of [get_full_name $pin]"
        }
        if {$clock eq "" || $edge ne "^" || $rise_late eq "---"} continue
        if {![string is double -strict $rise_late]} {
            fail "cannot read the arrival '$rise_late' of [get_full_name $pin]"
        }
        dict set found $clock $rise_late
    }
    return $found
}

# The driving cell of the constraints puts its delay on the arc from the
# clock port to the first load, and report_arrival gives 0 at the port. The
# port's arrival is read instead from the launch clock path of a path that
# starts at one of the sinks, whose port line carries it. A path under a
# bound that ignores clock latency shows no clock path, and stepping C's top
# has a few hundred clk_mon flops whose worst path is such a crossing or
# scan hop, so the sinks are tried in turn until one shows the port.
proc port_arrival {clock port sinks} {
    foreach pin $sinks {
        with_output_to_variable text [list report_checks -path_delay max -from [$pin instance] \
            -unconstrained -format full_clock_expanded -digits 4]
        foreach line [split $text \n] {
            if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+\^ (\S+) \(in\)$} $line -> delay time start]
                    && $start eq $port} {
                return $time
            }
        }
    }
    fail "no path from a sink of $clock shows the arrival at its port $port"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

suppress_msg 1212

if {[catch {

source [file join [file dirname [info script]] flat_load.tcl]

# The 5% derates of the constraints are analysis margins, not part of the
# tree, so the figures are taken without them.
unset_timing_derate

set clocks [lmap clock [all_clocks] {
    if {[$clock is_virtual]} continue
    get_name $clock
}]
if {![llength $clocks]} {
    fail "the constraints define no clock"
}

# ============================================================================
# Sinks
# ============================================================================

# Every register clock pin and every clock pin of a macro, each once, since
# all_registers lists the RAM macros too. Clock gates pass the clock on and
# are part of the tree.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1" *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            lappend macro_pins [get_full_name $pin]
        }
    }
}

set unreached {}
set latest {}
dict for {name pin} $sinks {
    set found [arrivals $pin]
    if {![dict size $found]} {
        lappend unreached $name
    }
    dict for {clock late} $found {
        dict set latest $clock $name $late
    }
}

# Spare flops have their clock pin on a tie cell, so that they stay out of
# the tree. Such a pin is no sink; an open pin or one on logic still fails.
set tied {}
foreach name $unreached {
    set net [get_nets -quiet -of_objects [dict get $sinks $name]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        lappend tied $name
    }
}
if {[llength $tied]} {
    set open {}
    foreach name $unreached {
        if {$name ni $tied} { lappend open $name }
    }
    set unreached $open
    foreach name $tied {
        dict unset sinks $name
    }
    set file [open $work/tied.txt w]
    puts $file [join $tied \n]
    close $file
    puts "note: $label: [llength $tied] clock pins on tie cells left out, such as [lindex $tied 0], listed in $work/tied.txt"
}

set file [open $work/unreached.txt w]
puts $file [join $unreached \n]
close $file
if {[llength $unreached]} {
    fail "[llength $unreached] of [dict size $sinks] sinks reached by no clock, such as\
        [lindex $unreached 0], listed in $work/unreached.txt"
}

foreach clock $clocks {
    if {![dict exists $latest $clock]} {
        fail "clock $clock reaches no sink"
    }
}

# ============================================================================
# Block clock ports
# ============================================================================

set port_late {}
foreach clock $clocks {
    set ports [get_property [get_clocks $clock] sources]
    if {[llength $ports] != 1} {
        fail "clock $clock has [llength $ports] sources, where one port is expected"
    }
    set starts [lmap sink [dict keys [dict get $latest $clock]] {dict get $sinks $sink}]
    dict set port_late $clock [port_arrival $clock [get_full_name [lindex $ports 0]] $starts]
}

# ============================================================================
# Partition clock pins
# ============================================================================

# OpenSTA times a wire across the partition boundary as one arc, so the
# partition's clock pin has no arrival of its own. The partition's figures
# start at the first cell behind its clock pin, and the wire from the top's
# last buffer to that cell, the pin included, is reported apart.
set entries {}
foreach copy $copies {
    set name [get_full_name $copy]
    foreach outer [get_pins -of_objects $copy] {
        if {[get_property $outer direction] ne "input"} continue
        set loads {}
        set driver ""
        set connected [$outer connected_pin_iterator]
        while {[$connected has_next]} {
            set pin [$connected next]
            if {[$pin is_hierarchical]} continue
            if {[string first $name/ [get_full_name $pin]] == 0} {
                if {[$pin is_load] && [sta::is_clock $pin]} {
                    lappend loads $pin
                }
            } elseif {[$pin is_driver]} {
                set driver $pin
            }
        }
        $connected finish
        if {![llength $loads] || $driver eq ""} continue

        set driven [arrivals $driver]
        foreach load $loads {
            dict for {clock late} [arrivals $load] {
                if {![dict exists $driven $clock]} continue
                dict lappend entries [list $clock $name] [list $late [expr {$late - [dict get $driven $clock]}]]
            }
        }
    }
}

# ============================================================================
# Figures
# ============================================================================

set rows {}
set ends {}
set file [open $work/copies.csv w]
puts $file "clock,copy,sinks,min_ps,mean_ps,max_ps,clock_pin_ps,boundary_wire_ps"
foreach clock $clocks {
    set start [dict get $port_late $clock]
    set delays {}
    set inside {}
    set macros 0
    set register_latest {}
    set earliest {}
    set latest_sink {}
    dict for {sink late} [dict get $latest $clock] {
        set delay [expr {$late - $start}]
        lappend delays $delay
        if {$earliest eq "" || $delay < [lindex $earliest 1]} {
            set earliest [list $sink $delay]
        }
        if {$latest_sink eq "" || $delay > [lindex $latest_sink 1]} {
            set latest_sink [list $sink $delay]
        }
        if {$sink in $macro_pins} {
            incr macros
        } elseif {$register_latest eq "" || $delay > [lindex $register_latest 1]} {
            set register_latest [list $sink $delay]
        }
        foreach copy $copies {
            set name [get_full_name $copy]
            if {[string first $name/ $sink] == 0} {
                dict lappend inside $name $late
                break
            }
        }
    }
    dict set ends $clock [list $macros [lindex $earliest 0] [lindex $latest_sink 0] $register_latest]

    set own {}
    set wires {}
    if {[dict size $inside]} {
        foreach copy $copies {
            set name [get_full_name $copy]
            if {![dict exists $inside $name]} {
                fail "clock $clock reaches partition copies but none of the sinks of $name"
            }
            if {![dict exists $entries [list $clock $name]]} {
                fail "no cell behind a clock pin of $name takes clock $clock"
            }
            set pins [dict get $entries [list $clock $name]]
            set first [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 0}]]
            set wire  [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
            set copy_delays [lmap late [dict get $inside $name] {expr {$late - $first}}]
            lappend own {*}$copy_delays
            lappend wires $wire
            puts $file [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f" $clock $name [llength $copy_delays] \
                [tcl::mathfunc::min {*}$copy_delays] [mean $copy_delays] [tcl::mathfunc::max {*}$copy_delays] \
                [expr {$first - $start}] $wire]
        }
    }

    set minimum [tcl::mathfunc::min {*}$delays]
    set maximum [tcl::mathfunc::max {*}$delays]
    set row [list $mode $corner $clock [llength $delays] \
        [format %.1f $minimum] [format %.1f [mean $delays]] [format %.1f $maximum] \
        [format %.1f [expr {$maximum - $minimum}]] [dict size $inside]]
    if {[llength $own]} {
        lappend row [format %.1f [tcl::mathfunc::min {*}$own]] [format %.1f [mean $own]] \
            [format %.1f [tcl::mathfunc::max {*}$own]] [format %.1f [tcl::mathfunc::max {*}$wires]]
    } else {
        lappend row n/a n/a n/a n/a
    }
    lappend rows $row
}
close $file

} message]} {
    fail "did not run: $message"
}

# ============================================================================
# Verdict
# ============================================================================

puts "$label: $unannotated loaded drivers without parasitics and $partial partly without, listed in $work/annotation.rpt"
if {$unannotated > 0} {
    fail "$unannotated drivers with loads have no parasitics, listed in $work/annotation.rpt"
}

set file [open $work/figures.csv w]
foreach row $rows {
    lassign $row - - clock sinks minimum average maximum skew reached own_minimum own_average own_maximum wire
    lassign [dict get $ends $clock] macros earliest latest_sink register_latest
    puts "$label: $clock, $sinks sinks ($macros macro clock pins), insertion $minimum to $maximum ps\
        (mean $average), skew $skew ps, earliest $earliest, latest $latest_sink"
    if {$register_latest ne ""} {
        puts [format "%s: %s, latest register %s at %.1f ps" $label $clock {*}$register_latest]
    }
    if {$reached} {
        puts "$label: $clock, own insertion of the $reached partition copies $own_minimum to $own_maximum ps\
            (mean $own_average), wire across the boundary up to $wire ps"
    }
    puts $file [join $row ,]
}
close $file
puts "PASS: $label"
