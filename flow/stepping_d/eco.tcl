# ============================================================================
# eco.tcl : stepping-D window flag from stepping C's spares
# ============================================================================

source flow/common/setup.tcl

read_db $::env(ECO_START)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Start state of every cell
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ============================================================================
# Queries
# ============================================================================

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Each register's QN carries the complement of its RTL value.
proc qn {register} {
    return [pin_net [find_inst $register] QN]
}

# The true value of a register: the output of the inverter on its QN
# nearest to x y
proc true_net {register x y} {
    set best ""
    set best_distance 1e18
    foreach iterm [[qn $register] getITerms] {
        set inst [$iterm getInst]
        if {![string match INV* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
        lassign [centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best [pin_net $inst Y]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no inverter on the QN of $register" }
    return $best
}

# True where a clock leaf reaches its root through buffers alone
proc ungated {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 1 }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [pin_net $driver A]
    }
}

# ============================================================================
# Spare cells
# ============================================================================

# Spares are named spare_GROUP_INDEX_CELL. A group is taken by the centre
# of its gates, and a cell of a group by its master, lowest index first.
# Spares are dont_touch, so a used one is released for its rewiring and
# held again at the end.
set spare_groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> group index]} continue
    if {[string match TIELO* [[$inst getMaster] getName]]} continue
    dict lappend spare_groups $group [list $index $inst]
}
set used_spares {}

proc nearest_group {x y} {
    set best ""
    set best_distance 1e18
    dict for {group members} $::spare_groups {
        set points [lmap member $members {
            set inst [lindex $member 1]
            if {[string match SDFH* [[$inst getMaster] getName]]} continue
            centre $inst
        }]
        set group_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set group_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    return $best
}

proc take_spare {group cell} {
    foreach member [lsort -integer -index 0 [dict get $::spare_groups $group]] {
        set inst [lindex $member 1]
        if {$inst in $::used_spares} continue
        if {[string match ${cell}_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            lappend ::used_spares $inst
            return $inst
        }
    }
    error "eco: group $group has no free $cell"
}

# ============================================================================
# Rewiring
# ============================================================================

set touched_nets [dict create]
set spare_functions {}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

# Moves an input pin off its tie, or off its net, onto a signal. Tie nets
# of the spares are dont_touch as well.
set held_nets {}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::held_nets $old
        }
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A spare gate takes the given inputs, and its output drives a new net of
# the given name.
proc use_spare {group cell name function inputs} {
    set inst [take_spare $group $cell]
    foreach {pin net} $inputs {
        rewire [$inst findITerm $pin] $net
    }
    set output [odb::dbNet_create $::block $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    touch $output
    lappend ::spare_functions [list [$inst getName] [[$inst getMaster] getName] $group $name $function]
    return $output
}

global_route -start_incremental

# ============================================================================
# Saturation events
# ============================================================================

# noise_saturated = update_write & sum_saturated, for either polarization,
# formed in the spectra group nearest to the four registers
set noise_x u_spectra.u_noise_x
set noise_y u_spectra.u_noise_y
set points [lmap register [list $noise_x.update_write $noise_x.sum_saturated $noise_y.update_write $noise_y.sum_saturated] {
    centre [find_inst "$register\$_DFF_P_"]
}]
set spectra_group [nearest_group [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / 4}] \
                                 [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / 4}]]

set saturated_x [use_spare $spectra_group NOR2x1 window_saturated_x "update_write & sum_saturated, X" \
    [list A [qn "$noise_x.update_write\$_DFF_P_"] B [qn "$noise_x.sum_saturated\$_DFF_P_"]]]
set saturated_y [use_spare $spectra_group NOR2x1 window_saturated_y "update_write & sum_saturated, Y" \
    [list A [qn "$noise_y.update_write\$_DFF_P_"] B [qn "$noise_y.sum_saturated\$_DFF_P_"]]]
set saturated [use_spare $spectra_group OR2x2 window_noise_saturated "noise_saturated" \
    [list A $saturated_x B $saturated_y]]

# ============================================================================
# Window flag
# ============================================================================

# window_saturated' = rst_n & (noise_saturated | window_saturated & !(window_start | run_rise))
# with run_rise = run & !run_seen, in the sequencer group nearest to run_seen
set run_seen [find_inst "u_sequencer.run_seen\$_DFF_P_"]
lassign [centre $run_seen] seen_x seen_y
set sequencer_group [nearest_group $seen_x $seen_y]

set start_n   [qn "u_sequencer.window_start\$_DFF_P_"]
set seen_n    [pin_net $run_seen QN]
set run       [true_net "u_regs.run\$_DFFE_PP_" $seen_x $seen_y]
set reset_n   [true_net "rst_boundary_n\$_DFF_P_" $seen_x $seen_y]

# The flag takes the group's spare flip-flop. It joins a scan chain right
# after a flip-flop whose clock leaf it shares, so that the shift paths on
# both sides keep stepping C's clock relation, and that leaf must be
# ungated, so that no window end is lost behind a closed gate. The anchor
# is run_seen, unless run_seen's chain is already one of the longest of
# stepping C's chains while shorter ones exist. It is then the flip-flop
# nearest to the flag on an ungated leaf in one of the shortest chains, not
# at its end, so that the lengths still differ by one at most.
set flag [take_spare $sequencer_group SDFHx1]

set chain_headers {}
set chains {}
set source [open $::env(ECO_SCAN) r]
foreach line [split [string trimright [read $source] "\n"] "\n"] {
    if {[regexp {^#} $line]} continue
    if {[regexp {^\d} $line]} {
        lappend chain_headers $line
        lappend chains {}
    } else {
        lset chains end [list {*}[lindex $chains end] [string trim $line]]
    }
}
close $source

set lengths  [lmap members $chains { llength $members }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]

set seen_name    [$run_seen getName]
set anchor_chain -1
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lsearch -exact [lindex $chains $chain] $seen_name] >= 0} { set anchor_chain $chain }
}
if {$anchor_chain < 0} { error "eco: $seen_name is in no chain" }
set anchor_name $seen_name
if {[lindex $lengths $anchor_chain] == $longest && $shortest < $longest} {
    lassign [centre $flag] flag_x flag_y
    set best_distance 1e18
    set anchor_chain -1
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        if {[llength $members] != $shortest} continue
        foreach name [lrange $members 0 end-1] {
            set inst [find_inst $name]
            lassign [centre $inst] x y
            set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
            if {$distance >= $best_distance || ![ungated [pin_net $inst CLK]]} continue
            set best_distance $distance
            set anchor_chain  $chain
            set anchor_name   $name
        }
    }
    if {$anchor_chain < 0} { error "eco: no shortest chain holds a flip-flop on an ungated leaf" }
}
set anchor [find_inst $anchor_name]

set leaf [pin_net $anchor CLK]
if {![ungated $leaf]} { error "eco: the clock leaf [$leaf getName] of $anchor_name is gated" }
rewire [$flag findITerm CLK] $leaf
rewire [$flag findITerm SE] [pin_net $anchor SE]
set flag_n [odb::dbNet_create $block window_saturated_n]
[$flag findITerm QN] connect $flag_n
touch $flag_n
lappend spare_functions [list [$flag getName] [[$flag getMaster] getName] $sequencer_group window_saturated_n "window_saturated, scan chain after the flip-flop whose clock leaf it shares"]

set start      [use_spare $sequencer_group INVx2 window_start "window_start" [list A $start_n]]
set rise_n     [use_spare $sequencer_group NAND2x1 window_run_rise_n "!run_rise" [list A $run B $seen_n]]
set restart    [use_spare $sequencer_group NAND2x1 window_restart "window_start | run_rise" [list A $start_n B $rise_n]]
set keep       [use_spare $sequencer_group NOR2x1 window_keep "window_saturated & !(window_start | run_rise)" \
    [list A $flag_n B $restart]]
set collect    [use_spare $sequencer_group OR2x2 window_collect "noise_saturated | keep" [list A $saturated B $keep]]
set flag_next  [use_spare $sequencer_group AND2x2 window_saturated_next "window_saturated next state" \
    [list A $collect B $reset_n]]
rewire [$flag findITerm D] $flag_next

# ============================================================================
# Bit 13 register
# ============================================================================

# reserved_q[5]' = rst_n & (window_start ? window_saturated : reserved_q[5]).
# The AOI22 of the complements gives the multiplexer itself. The register
# keeps its place, clock, scan links and status output, and its D input
# leaves the tie.
set overflow [find_inst "u_regs.reserved_q\[5\]\$_DFF_P_"]
if {![ungated [pin_net $overflow CLK]]} { error "eco: the clock leaf of [$overflow getName] is gated" }
set select [use_spare $sequencer_group AOI22x1 window_overflow_select "window_start ? window_saturated : reserved_q\[5\]" \
    [list A1 $start A2 $flag_n B1 $start_n B2 [pin_net $overflow QN]]]
set overflow_next [use_spare $sequencer_group AND2x2 window_overflow_next "reserved_q\[5\] next state" \
    [list A $select B $reset_n]]
rewire [$overflow findITerm D] $overflow_next

# ============================================================================
# Scan chain
# ============================================================================

# The flag follows its anchor in the anchor's chain.
set members  [lindex $chains $anchor_chain]
set position [lsearch -exact $members $anchor_name]
if {$position == [llength $members] - 1} { error "eco: $anchor_name ends its chain" }
set next [find_inst [lindex $members [expr {$position + 1}]]]
rewire [$flag findITerm SI] [pin_net $anchor QN]
rewire [$next findITerm SI] $flag_n
lset chains $anchor_chain [linsert $members [expr {$position + 1}] [$flag getName]]
puts "eco: the flag follows $anchor_name in chain $anchor_chain, before [$next getName]"

set lengths [lsort -integer [lmap members $chains { llength $members }]]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} { error "eco: chain lengths now differ by more than one" }

foreach inst $used_spares {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
    $net setDoNotTouch 1
}

# ============================================================================
# Routing
# ============================================================================

# The clock leaf and the scan enable keep their wires, and the router only
# adds the flag's pins to them. Every other net whose pins changed is
# routed again.
dict unset touched_nets [$leaf getName]
dict unset touched_nets [[pin_net $anchor SE] getName]
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/6_eco.congestion.rpt

estimate_parasitics -global_routing
report_stage 6_eco_global_route_func

detailed_route -output_drc $build/reports/6_eco.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] \
    -verbose 0

global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# ============================================================================
# Count of cells and nets
# ============================================================================

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set removed 0
dict for {name place} $start_cells {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set summary [format "eco: %d cells added, %d removed, %d resized, %d moved, %d spares used, %d nets rerouted" \
    $added $removed $resized $moved [llength $spare_functions] [expr {[dict size $touched_nets] + 2}]]
puts $summary
set file [open $build/reports/6_eco.cells.txt w]
puts $file $summary
close $file
if {$added + $removed + $resized + $moved > 0} { error "eco: the change is not metal-only" }

# Used spares with their new function
set file [open $build/spares_used.txt w]
puts $file [format "# %-22s  %-22s  %5s  %-24s  %s" instance cell group output function]
foreach entry $spare_functions {
    lassign $entry name cell group output function
    puts $file [format "  %-22s  %-22s  %5s  %-24s  %s" $name $cell $group $output $function]
}
close $file

# Rerouted nets
set file [open $build/reports/6_eco.nets.txt w]
foreach name [lsort [list {*}[dict keys $touched_nets] [$leaf getName] [[pin_net $anchor SE] getName]]] {
    puts $file $name
}
close $file

save_stage 6_final
write_verilog $build/6_final.v

# ============================================================================
# Scan chain description
# ============================================================================

set report [open $build/scan_chains.txt w]
puts $report "# chain  flops  inversions  ends at"
foreach header $chain_headers members $chains {
    lassign $header chain flops inversions tail
    puts $report [format "%-7d  %5d  %10d  %s" $chain [llength $members] [llength $members] $tail]
    foreach member $members { puts $report "  $member" }
}
close $report
