# ============================================================================
# flat_libraries.tcl : standard-cell libraries of the flat timing runs
# ============================================================================

# OpenSTA passes no clock edge through an ICG cell once its SE or ENA pin is
# a constant, because of the `when` condition on the GCLK arc, which leaves
# every register behind a clock gate untimed in shift mode. The sequential
# libraries are read from run-time copies without that condition.
set code [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    set source $libdir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    set file [open $source]
    set text [read $file]
    close $file
    if {![regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        fail "no clock-gate condition found in $source"
    }
    set copy $work/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy

    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date.lib.gz
    }
}
