# ============================================================================
# spare_report.tcl : used spares with locations and routed net lengths
# ============================================================================

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc routed_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "unrouted" }
    return [format %.1f [expr {[$wire getLength] / double($::units)}]]
}

set file [open $::env(BUILD_DIR)/spares_used.txt]
set used {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(spare_\S+)} $line -> name]} { lappend used $name }
}
close $file
if {![llength $used]} { error "spare report: no used spare in spares_used.txt" }

set out [open $::env(SPARE_REPORT) w]
puts $out "# Used spares of [$block getName]: lower-left corner and routed length (um) of each net"
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare report: $name is not in the layout" }
    lassign [$inst getLocation] x y
    puts $out [format "%-22s  %-22s  %.3f, %.3f" $name [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver -
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && $other ne $iterm} {
                set driver [[$other getInst] getName]/[[$other getMTerm] getName]
            }
        }
        puts $out [format "    %-4s %-6s %-26s %6s  %s" [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] [routed_um $net] $driver]
    }
}
close $out
puts "spare report: [llength $used] spares written to $::env(SPARE_REPORT)"
