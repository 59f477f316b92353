# ============================================================================
# eco.tcl : stepping-B noise saturation on the routed partition
# ============================================================================

source flow/common/setup.tcl

set start $::env(ECO_START)
read_db $start
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Start state of every cell, to count what the change adds and moves
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ============================================================================
# Fill slots
# ============================================================================

# New cells take the place of fill, so that no cell of stepping A moves. A
# slot is a run of abutting fill cells in one row, taken from the nearest
# run that starts on a DECAPx10. Several new cells share a slot while it has
# room, and the rest of a slot is filled again at the end.
set fill_pattern {^(FILLER|DECAP)}
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {![regexp $fill_pattern [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y cells} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $cells]
}
set open_slots {}

proc slot_distance {slot x y} {
    lassign $slot row_y next end
    return [expr {abs($next - $x) + abs($row_y - $y)}]
}

# Takes the run of fill that starts nearest to x y and is at least width wide
proc take_fill_run {x y width} {
    global fill_rows
    set best {}
    set best_distance 1e18
    dict for {row_y cells} $fill_rows {
        if {abs($row_y - $y) >= $best_distance} continue
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] cell_x cell_width inst
            if {$inst eq "taken"} continue
            if {![string match DECAPx10* [[$inst getMaster] getName]]} continue
            set distance [expr {abs($cell_x - $x) + abs($row_y - $y)}]
            if {$distance >= $best_distance} continue
            set run_end [expr {$cell_x + $cell_width}]
            set j [expr {$i + 1}]
            while {$run_end - $cell_x < $width && $j < $count} {
                lassign [lindex $cells $j] next_x next_width next_inst
                if {$next_x != $run_end || $next_inst eq "taken"} break
                set run_end [expr {$next_x + $next_width}]
                incr j
            }
            if {$run_end - $cell_x < $width} continue
            set best [list $row_y $i $j $cell_x $run_end]
            set best_distance $distance
        }
    }
    if {$best eq {}} { error "eco: no fill run of [expr {$width / 1000.0}] um near $x $y" }

    lassign $best row_y first last run_x run_end
    set cells [dict get $fill_rows $row_y]
    set orient [[lindex $cells $first 2] getOrient]
    for {set k $first} {$k < $last} {incr k} {
        odb::dbInst_destroy [lindex $cells $k 2]
        lset cells $k 2 taken
    }
    dict set fill_rows $row_y $cells
    return [list $row_y $run_x $run_end $orient]
}

# Places a new cell in an open slot within reach, or in a new one
proc place_in_fill {inst x y} {
    global open_slots dbu
    set width [[$inst getMaster] getWidth]
    set reach [expr {4 * $dbu}]
    set chosen -1
    set chosen_distance 1e18
    for {set i 0} {$i < [llength $open_slots]} {incr i} {
        set slot [lindex $open_slots $i]
        lassign $slot row_y next end orient
        if {$end - $next < $width} continue
        set distance [slot_distance $slot $x $y]
        if {$distance < $reach && $distance < $chosen_distance} {
            set chosen $i
            set chosen_distance $distance
        }
    }
    if {$chosen < 0} {
        lappend open_slots [take_fill_run $x $y $width]
        set chosen [expr {[llength $open_slots] - 1}]
    }
    lassign [lindex $open_slots $chosen] row_y next end orient
    $inst setOrient $orient
    $inst setLocation $next $row_y
    $inst setPlacementStatus PLACED
    lset open_slots $chosen 1 [expr {$next + $width}]
}

# ============================================================================
# Netlist edits
# ============================================================================

set touched_nets [dict create]
set new_cells {}

proc touch {net} {
    global touched_nets
    dict set touched_nets [$net getName] $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell, its output on a new net named after it, its inputs on the
# given nets, placed in fill near x y
proc add_cell {name master inputs x y} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    touch $output
    place_in_fill $inst $x $y
    return $output
}

# Each register's QN carries the complement of its RTL value.
proc qn {name} {
    return [pin_net [find_inst "$name\$_DFF_P_"] QN]
}

# Moves a load pin to another net
proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

global_route -start_incremental

# ============================================================================
# Saturating noise sums
# ============================================================================

# Synthesis keeps each register's polarity, so a sum register's D pin
# carries the sum bit itself, and an OR with the carry out saturates it.
# The carry (noise_sum_carry) goes through a root buffer to four leaf
# buffers, each of which drives the OR gates of eight neighbouring bits.
# Timing repair restructured the last stage of one adder and removed that
# net. The term is below 2^20, so there the carry is exactly
# difference[31] & !sum[31], made once for each group of eight bits from
# an inverted copy of sum[31]. The carry ends the adder's longest path, so
# these cells are SLVT.
set root_cell     BUFx8_ASAP7_75t_SL
set inverter_cell INVx4_ASAP7_75t_SL
set carry_cell    AND2x4_ASAP7_75t_SL
set leaf_cell     BUFx4_ASAP7_75t_SL
set or_cell       OR2x2_ASAP7_75t_SL
set group_size    8

set carries [dict create]
foreach side {x y} {
    foreach {bin half} {0 low 1 high} {
        set path u_spectra.u_noise_$side
        set registers {}
        for {set bit 0} {$bit < 32} {incr bit} {
            set register [find_inst "$path.sum_$half\[$bit\]\$_DFF_P_"]
            lappend registers [list {*}[inst_centre $register] $register $bit]
        }
        set registers [lsort -integer -index 1 [lsort -integer -index 0 $registers]]
        set msb_register [find_inst "$path.sum_$half\[31\]\$_DFF_P_"]
        lassign [inst_centre $msb_register] x y

        set carry [$block findNet $path.noise_sum_carry\[$bin\]]
        if {$carry ne "NULL"} {
            set root [add_cell eco_carry_${side}_$half $root_cell [list A $carry] $x $y]
        } else {
            puts "eco: $path.noise_sum_carry\[$bin\] was removed by timing repair"
            set difference_msb [add_cell eco_difference_msb_${side}_$half INVx1_ASAP7_75t_SL \
                [list A [qn "$path.difference_$half\[31\]"]] $x $y]
            set root [add_cell eco_sum_msb_${side}_$half $inverter_cell [list A [pin_net $msb_register D]] $x $y]
        }

        for {set group 0} {$group < 32 / $group_size} {incr group} {
            set members [lrange $registers [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
            set centre_x [expr {[tcl::mathop::+ {*}[lmap r $members { lindex $r 0 }]] / $group_size}]
            set centre_y [expr {[tcl::mathop::+ {*}[lmap r $members { lindex $r 1 }]] / $group_size}]
            if {$carry ne "NULL"} {
                set leaf [add_cell eco_carry_${side}_${half}_$group $leaf_cell [list A $root] $centre_x $centre_y]
            } else {
                set leaf [add_cell eco_carry_${side}_${half}_$group $carry_cell \
                    [list A $difference_msb B $root] $centre_x $centre_y]
            }
            if {$group == 0} { dict set carries $side $bin $leaf }
            foreach entry $members {
                lassign $entry reg_x reg_y register bit
                set d_pin [$register findITerm D]
                set saturated [add_cell eco_sat_${side}_${half}_$bit $or_cell [list A [$d_pin getNet] B $leaf] $reg_x $reg_y]
                move_pin $d_pin $saturated
            }
        }
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# Stepping A's chains, in shift order, from its scan description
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
set grown_chains {}

proc chain_of {name} {
    global chains
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set position [lsearch -exact [lindex $chains $chain] $name]
        if {$position >= 0} { return [list $chain $position] }
    }
    return {}
}

# A new flip-flop follows another in its chain. Each chain takes one new
# flip-flop at most, so that chain lengths still differ by one at most.
proc join_chain {flop after} {
    global chains grown_chains
    lassign [chain_of [$after getName]] chain position
    if {$chain eq "" || $chain in $grown_chains} {
        error "eco: [$after getName] is in no chain that can take [$flop getName]"
    }
    set members [lindex $chains $chain]
    if {$position == [llength $members] - 1} {
        error "eco: [$after getName] ends its chain"
    }
    set next [find_inst [lindex $members [expr {$position + 1}]]]
    set link [pin_net $after QN]
    [$flop findITerm SI] connect $link
    touch $link
    move_pin [$next findITerm SI] [pin_net $flop QN]
    lset chains $chain [linsert $members [expr {$position + 1}] [$flop getName]]
    lappend grown_chains $chain
}

# A new scan flip-flop of the master of a neighbour, on the neighbour's
# clock leaf and scan enable, its output on a net of its own. The clock
# leaf and the scan enable keep their wires, and the router only adds the
# new pin to them.
proc add_flop {name neighbour} {
    global block new_cells
    set flop [odb::dbInst_create $block [$neighbour getMaster] $name]
    lappend new_cells $flop
    set output [odb::dbNet_create $block [regsub {\$_DFF_P_$} $name {}]_n]
    [$flop findITerm QN] connect $output
    touch $output
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [pin_net $neighbour $pin]
    }
    lassign [inst_centre $neighbour] x y
    place_in_fill $flop $x $y
    return $flop
}

# ============================================================================
# Saturation registers
# ============================================================================

# Whether a word saturated is registered beside its sums, on their clock
# leaf, and follows a sum register in a chain that has not grown yet.
foreach side {x y} {
    set path u_spectra.u_noise_$side
    set neighbour {}
    foreach half {high low} {
        for {set bit 31} {$bit >= 0 && $neighbour eq ""} {incr bit -1} {
            set register [find_inst "$path.sum_$half\[$bit\]\$_DFF_P_"]
            lassign [chain_of [$register getName]] chain position
            if {$chain ne "" && $chain ni $grown_chains && $position < [llength [lindex $chains $chain]] - 1} {
                set neighbour $register
            }
        }
    }
    set flop [add_flop "$path.sum_saturated\$_DFF_P_" $neighbour]
    lassign [inst_centre $neighbour] x y
    set any_carry [add_cell eco_any_carry_$side $or_cell \
        [list A [dict get $carries $side 0] B [dict get $carries $side 1]] $x $y]
    [$flop findITerm D] connect $any_carry
    join_chain $flop $neighbour
}

# ============================================================================
# Sticky noise_overflow flag
# ============================================================================

# The flag's next state is
#   rst_n & (saturated_x | saturated_y | (noise_overflow & !clear_status))
# with saturated = update_write & sum_saturated per polarization, the bank
# write of a saturated word, and
#   clear_status = write_valid & write_data[1] & (write_addr == CONTROL)
# with CONTROL at address 0. The flag's flip-flop takes over the reserved
# bit-12 flip-flop's status output. Its clock leaf must be ungated, so that
# neither a set nor a clear is lost behind a closed gate.
set status_register [find_inst "u_regs.reserved_q\[4\]\$_DFF_P_"]
set status_output [lindex [lmap iterm [[pin_net $status_register QN] getITerms] {
    if {[$iterm getInst] ne $status_register && [[$iterm getMTerm] getName] ne "SI"} { set iterm } else continue
}] 0]
lassign [inst_centre [$status_output getInst]] output_x output_y

# True where a clock leaf reaches its root through buffers alone
proc ungated {net} {
    while {1} {
        set driver [lindex [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { $iterm getInst } else continue
        }] 0]
        if {$driver eq ""} { return 1 }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [pin_net $driver A]
    }
}

# The flag's neighbour in the status register's chain: the flip-flop
# nearest to the status output, on an ungated leaf, clear of the band along
# the edge that the abstract draws in detail, so that the abstract keeps
# its shapes there as far as the change allows.
set edge_band [expr {3 * $dbu}]
set die [$block getDieArea]
lassign [chain_of [$status_register getName]] status_chain
set flag_neighbour {}
set best_distance 1e18
set members [lindex $chains $status_chain]
foreach name [lrange $members 0 end-1] {
    set inst [find_inst $name]
    lassign [inst_centre $inst] x y
    if {$x - [$die xMin] < $edge_band || [$die xMax] - $x < $edge_band ||
        $y - [$die yMin] < $edge_band || [$die yMax] - $y < $edge_band} continue
    set distance [expr {abs($x - $output_x) + abs($y - $output_y)}]
    if {$distance < $best_distance && [ungated [pin_net $inst CLK]]} {
        set flag_neighbour $inst
        set best_distance $distance
    }
}
if {$flag_neighbour eq ""} { error "eco: no flip-flop of chain $status_chain can take the flag" }

set saturated {}
foreach side {x y} {
    set path u_spectra.u_noise_$side
    lassign [inst_centre [find_inst "$path.update_write\$_DFF_P_"]] x y
    lappend saturated [add_cell eco_saturated_$side NOR2x2_ASAP7_75t_R \
        [list A [qn $path.update_write] B [qn $path.sum_saturated]] $x $y]
}

lassign [inst_centre [find_inst "u_regs.write_valid\$_DFF_P_"]] x y
set control_addr [add_cell eco_control_addr AND4x1_ASAP7_75t_R \
    [list A [qn "u_regs.write_addr\[0\]"] B [qn "u_regs.write_addr\[1\]"] \
          C [qn "u_regs.write_addr\[2\]"] D [qn "u_regs.write_addr\[3\]"]] $x $y]
set clear_write [add_cell eco_clear_write NOR2x1_ASAP7_75t_R \
    [list A [qn u_regs.write_valid] B [qn "u_regs.write_data\[1\]"]] $x $y]
set clear_status [add_cell eco_clear_status AND2x2_ASAP7_75t_R [list A $control_addr B $clear_write] $x $y]

set flag [add_flop "u_regs.noise_overflow\$_DFF_P_" $flag_neighbour]
set flag_out [pin_net $flag QN]
move_pin $status_output $flag_out
join_chain $flag $flag_neighbour

# The reserved bit-12 flip-flop has no load left in the changed RTL, so it
# and its tie cell go, and its chain closes over it.
lassign [chain_of [$status_register getName]] chain position
set members [lindex $chains $chain]
set next [find_inst [lindex $members [expr {$position + 1}]]]
move_pin [$next findITerm SI] [pin_net $status_register SI]
set tie_net [pin_net $status_register D]
set tie [lindex [lmap iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else continue
}] 0]
set dropped_net [pin_net $status_register QN]
dict unset touched_nets [$dropped_net getName]
odb::dbInst_destroy $status_register
odb::dbInst_destroy $tie
odb::dbNet_destroy $dropped_net
odb::dbNet_destroy $tie_net
lset chains $chain [lreplace $members $position $position]

lassign [inst_centre $flag] flag_x flag_y
set keep [add_cell eco_flag_keep NOR2x1_ASAP7_75t_R [list A $flag_out B $clear_status] $flag_x $flag_y]
set flag_clear [add_cell eco_flag_clear NOR3x1_ASAP7_75t_R \
    [list A [lindex $saturated 0] B [lindex $saturated 1] C $keep] $flag_x $flag_y]
set flag_next [add_cell eco_flag_next NOR2x1_ASAP7_75t_R [list A [qn rst_boundary_n] B $flag_clear] $flag_x $flag_y]
[$flag findITerm D] connect $flag_next

# ============================================================================
# Placement check and routing
# ============================================================================

global_connect
check_placement -verbose

# Every net whose pins changed is routed again.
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

# ============================================================================
# Fill, extraction and the count of cells
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Cells added and moved against stepping A
set added 0
set added_fill 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        if {[regexp $fill_pattern [[$inst getMaster] getName]]} { incr added_fill }
    } elseif {[lrange [dict get $start_cells $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
set removed 0
set removed_fill 0
dict for {name place} $start_cells {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    if {[regexp $fill_pattern [lindex $place 3]]} { incr removed_fill }
}
set summary [format "eco: %d cells added (%d of them fill), %d moved, %d removed (%d of them fill), %d nets rerouted" \
    $added $added_fill $moved $removed $removed_fill [dict size $touched_nets]]
puts $summary
set file [open $build/reports/6_eco.cells.txt w]
puts $file $summary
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
