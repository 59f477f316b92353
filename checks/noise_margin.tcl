# ============================================================================
# noise_margin.tcl : setup margin at the noise-sum registers
# ============================================================================

# Stepping B puts a saturating OR and the carry's fan-out ahead of these
# registers, so stepping A must leave them this much setup slack at SS.
set margin   $::env(MARGIN_PS)
set design   cne_subcarrier
set build    $::env(BUILD_DIR)
set libdir   $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
set ends     {u_spectra.u_noise_*.sum_low* u_spectra.u_noise_*.sum_high*}

proc fail {text} {
    puts "FAIL: noise-sum margin: $text"
    exit 1
}

if {[catch {

# ============================================================================
# Design at the slow corner
# ============================================================================

foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach ram {fakeram7_128x64 fakeram_256x128} {
    read_liberty $libdir/$ram.lib
}

read_verilog $build/6_final.v
link_design $design
read_spef $build/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Margin
# ============================================================================

set pins [get_pins -quiet [lmap end $ends { string cat $end /D }]]
if {[llength $pins] != 128} {
    fail "found [llength $pins] noise-sum register inputs, expected 128"
}

# The margin is measured against the clock, so the constraint that holds it
# in the flow is taken off first.
unset_path_exceptions -to $pins

set worst {}
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        fail "[get_full_name $pin] is not timed"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
    }
}

lassign $worst slack name
puts [format "noise-sum margin: worst setup slack %.1f ps at %s, margin %s ps" $slack $name $margin]
if {$slack < $margin} {
    fail [format "%.1f ps is under the margin of %s ps" $slack $margin]
}
puts "PASS: noise-sum margin"

} message]} {
    fail "the check did not run: $message"
}
exit 0
