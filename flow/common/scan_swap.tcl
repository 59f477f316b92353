# ============================================================================
# scan_swap.tcl : replace every DFFHQN flop by its SDFH scan twin
# ============================================================================

# SDFH has the extra pins SE and SI, so each flop is rebuilt under its own
# name rather than swapped in place. SE joins scan_en, SI stays open until
# the chains are stitched after the first global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        lappend flops [list $inst "SDFHx${size}_ASAP7_75t_$vt"]
    }
}

set swapped 0
foreach entry $flops {
    lassign $entry inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} { incr remaining }
}
puts "scan swap: $swapped flops now scan flops, $remaining other storage cells"
if {$remaining > 0} {
    error "scan swap: $remaining flops or latches have no scan twin"
}
