# ============================================================================
# handoff_sdc_check.tcl : hand-off constraints against the working ones
# ============================================================================

source flow/common/handoff_sdc_load.tcl

set sdc       $::env(HANDOFF_SDC)
set reference $::env(HANDOFF_REFERENCE)
set tolerance 0.05

if {![file exists $reference]} {
    fail "no figures of the working constraints ($reference)"
}

# ============================================================================
# Text
# ============================================================================

# The file must read without the sign-off helper and without variables. A
# dollar sign inside braces belongs to a name (the flip-flops' $_DFF_P_).
set file [open $sdc]
set text [read $file]
close $file

set command ""
set number 0
foreach line [split $text \n] {
    incr number
    append command $line \n
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} continue
    if {[regexp {^source\s} $words]} {
        fail "line $number sources a file"
    }
    set bare $words
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[string first "\$" $bare] >= 0} {
        fail "line $number reads a variable: [string range $words 0 80]"
    }
}
if {[string first at_mean_arrival $text] >= 0} {
    fail "the file names at_mean_arrival"
}

# The reference pin of each clock's port budgets
set pins {}
foreach {match clock pin} [regexp -all -inline -line \
        {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $clock $pin 1
}

# ============================================================================
# Hand-off netlist and constraints
# ============================================================================

read_final_layout

# Any message while the file is read fails the check, an object that the
# netlist lacks first of all.
log_begin $work/read_sdc.log
set failed [catch {read_sdc $sdc} message]
log_end
if {$failed} {
    fail "read_sdc stopped: $message"
}
set file [open $work/read_sdc.log]
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
close $file
if {[llength $messages]} {
    fail "[llength $messages] messages while reading, the first: [lindex $messages 0]"
}

write_figures $work/handoff.txt

# ============================================================================
# Comparison
# ============================================================================

proc read_figures {file_name} {
    set figures {}
    set file [open $file_name]
    foreach line [split [read $file] \n] {
        if {[llength $line] < 2} continue
        set count [expr {[lindex $line 0] eq "group" ? 3 : 2}]
        dict set figures [lrange $line 0 $count-1] [lrange $line $count end]
    }
    close $file
    return $figures
}

proc same {one other} {
    if {[llength $one] != [llength $other]} { return 0 }
    foreach a $one b $other {
        if {[string is double -strict $a] && [string is double -strict $b]} {
            if {abs($a - $b) > $::tolerance} { return 0 }
        } elseif {$a ne $b} {
            return 0
        }
    }
    return 1
}

set working [read_figures $reference]
set handoff [read_figures $work/handoff.txt]
set faults {}

dict for {key values} $working {
    if {[lindex $key 0] eq "reference"} continue
    if {![dict exists $handoff $key]} {
        lappend faults "$key: missing"
    } elseif {![same $values [dict get $handoff $key]]} {
        lappend faults "$key: working $values, hand-off [dict get $handoff $key]"
    }
}
dict for {key values} $handoff {
    if {![dict exists $working $key]} {
        lappend faults "$key: not in the working constraints"
    }
}

# The working session's reference register of each clock, against the
# hand-off file's
set chosen {}
dict for {key values} $working {
    if {[lindex $key 0] eq "reference"} {
        dict set chosen [lindex $key 1] [lindex $values 0]
    }
}
foreach clock [lsort -unique [concat [dict keys $chosen] [dict keys $pins]]] {
    set expected [expr {[dict exists $chosen $clock] ? [dict get $chosen $clock] : "none"}]
    set named    [expr {[dict exists $pins $clock] ? [dict keys [dict get $pins $clock]] : "none"}]
    if {$named ne [list $expected]} {
        lappend faults "reference pin of $clock: working $expected, hand-off [join $named {, }]"
    }
}

# ============================================================================
# Report
# ============================================================================

set label $::env(HANDOFF_LABEL)
puts [format "%-34s %-8s %-6s %10s %10s %10s %10s" $label clock corner "setup" "" "hold" ""]
puts [format "%-34s %-8s %-6s %10s %10s %10s %10s" "" "" "" working hand-off working hand-off]
dict for {key values} $working {
    if {[lindex $key 0] ne "group"} continue
    lassign [lrange $key 1 2] clock corner
    set other [expr {[dict exists $handoff $key] ? [dict get $handoff $key] : {- -}}]
    puts [format "%-34s %-8s %-6s %10s %10s %10s %10s" "" $clock $corner \
        [lindex $values 0] [lindex $other 0] [lindex $values 1] [lindex $other 1]]
}
set compared [llength [lsearch -all -index 0 [dict keys $working] pin]]
puts [format "%-34s %d ports and register inputs, %d figures differ by more than %.2f ps" \
    "" $compared [llength $faults] $tolerance]
dict for {clock named} $pins {
    puts [format "%-34s reference of %s: %s" "" $clock [join [dict keys $named] {, }]]
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "  $fault"
    }
    fail "[llength $faults] figures differ from the working constraints"
}
puts "PASS: handoff-sdc $label"
