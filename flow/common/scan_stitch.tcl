# ============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# ============================================================================

# The flops are sorted by clock in the order of scan_clock_order, then
# across scan_strips (rows or columns), and cut into scan_chains strips of
# equal count, so that at most one chain joins two clocks, and it does so
# once. Each clock's part of a chain runs out along one half of its strip
# and back along the other, so that it starts and ends at the same edge of
# the block: the west edge for rows, where the top's scan ports are, and the
# south edge for columns, where the partition's are. SDFH has only QN, so a
# chain inverts once per flop.
#
# Where the block names a scan_tail instance (the first partition at the top
# level), each chain ends on that instance's scan input instead of the scan
# output port, since the RTL already chains the partitions from there on.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set made  0

proc new_net {} {
    global block made
    incr made
    return [odb::dbNet_create $block "scan_net_$made"]
}

# Net of an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

# Net of a scan input port, made if nothing reads the port yet
proc input_port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $bterm connect $net
    }
    return $net
}

# Cells left driving nothing once a port has moved to its chain: the tie
# cell that held the port low and the port buffer behind it
proc drop_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        if {[llength $iterms] > 1} return
        if {[llength $iterms] == 1} {
            if {![[lindex $iterms 0] isOutputSignal]} return
            set driver [[lindex $iterms 0] getInst]
            set master [[$driver getMaster] getName]
            if {![regexp {^(TIE|BUF|INV)} $master]} return
            set input NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            }
            odb::dbInst_destroy $driver
        } else {
            set input NULL
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

# Join a scan output port to a chain
proc drive_output_port {name net} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    drop_dangling $old
    $bterm connect $net
}

proc join_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# ============================================================================
# Order
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} { error "scan stitch: [$inst getName] is not placed" }
    lassign [$inst getLocation] x y
    if {$scan_strips eq "rows"} {
        set across $y
        set along  $x
    } else {
        set across $x
        set along  $y
    }
    set clock [lindex [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] 0]
    set domain [expr {$clock eq "" ? "" : [get_property $clock name]}]
    set rank [lsearch -exact $scan_clock_order $domain]
    if {$rank < 0} { error "scan stitch: [$inst getName] has clock '$domain', not in scan_clock_order" }
    lappend flops [list $rank $across $along [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set count [llength $flops]
if {$count < $scan_chains} { error "scan stitch: $count flops for $scan_chains chains" }

# Out along the half of the strip nearer its start, back along the other,
# one clock after the other
proc out_and_back {members} {
    set chain {}
    foreach rank [lsort -integer -unique [lmap member $members {lindex $member 0}]] {
        set own [lsearch -all -inline -exact -integer -index 0 $members $rank]
        set by_across [lsort -integer -index 1 $own]
        set half [expr {[llength $by_across] / 2}]
        lappend chain {*}[lsort -integer -increasing -index 2 [lrange $by_across 0 [expr {$half - 1}]]]
        lappend chain {*}[lsort -integer -decreasing -index 2 [lrange $by_across $half end]]
    }
    return $chain
}

# ============================================================================
# Chains
# ============================================================================

set report [open $build/scan_chains.txt w]
puts $report "# chain  flops  inversions  ends at"
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $scan_chains}]
    set members [out_and_back [lrange $flops $start [expr {$end - 1}]]]
    set start $end

    # A synchronizer's first stage never ends a chain: move it up one place.
    if {[string match *sync_meta* [lindex $members end 3]]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }
    if {[string match *sync_meta* [lindex $members end 3]]} {
        error "scan stitch: chain $chain ends on a synchronizer"
    }

    # A level that sets scan_end_beside_port ends each chain on the flop of
    # the last clock nearest its scan output port, after the partitions, so
    # that the path from the last partition to the port has a register
    # beside the port.
    set end_flop {}
    if {[info exists scan_end_beside_port] && $scan_end_beside_port} {
        set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set last_rank [expr {[llength $scan_clock_order] - 1}]
        set best {}
        set index 0
        foreach member $members {
            if {[lindex $member 0] == $last_rank && ![string match *sync_meta* [lindex $member 3]]} {
                lassign [[lindex $member 4] getLocation] x y
                set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $index] }
            }
            incr index
        }
        if {![llength $best]} { error "scan stitch: chain $chain has no flop to end on" }
        set end_flop [lindex $members [lindex $best 1]]
        set members [lreplace $members [lindex $best 1] [lindex $best 1]]
    }

    set net [input_port_net "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 4]
        join_input [$inst findITerm SI] $net
        set net [output_net [$inst findITerm QN]]
    }

    if {[info exists scan_tail]} {
        join_input [[$block findInst $scan_tail] findITerm "scan_in\[$chain\]"] $net
        set tail "$scan_tail/scan_in\[$chain\]"
    } else {
        drive_output_port "scan_out\[$chain\]" $net
        set tail "scan_out\[$chain\]"
    }

    if {[llength $end_flop]} {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set from [$bterm getNet]
        $bterm disconnect

        # The net keeps the port's name otherwise, and the netlist would
        # show it as a second driver of the port.
        $from rename "scan_tail_net_$chain"
        set inst [lindex $end_flop 4]
        join_input [$inst findITerm SI] $from
        $bterm connect [output_net [$inst findITerm QN]]
        lappend members $end_flop
    }

    puts $report [format "%-7d  %5d  %10d  %s" $chain [llength $members] [llength $members] $tail]
    if {[llength $end_flop]} {
        puts $report "# chain $chain ends on [lindex $end_flop 3] after the partitions, beside scan_out\[$chain\]"
    }
    foreach member $members { puts $report "  [lindex $member 3]" }
}
close $report
puts "scan stitch: $count flops in $scan_chains chains"
