# ============================================================================
# setup.tcl : libraries, settings and database loading
# ============================================================================

set design   $::env(DESIGN)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
file mkdir $build/reports

# A stepping with settings of its own names its folder in LEVEL; the
# module's folder serves otherwise.
set level $design
if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
}
source flow/$level/config.tcl

# Options of the router beyond OpenROAD's commands, where the make include
# names a file of them
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# Fractional sizes crowd the pins, and repair keeps to the flops and clock
# gates that synthesis and the scan swap chose.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}

# ============================================================================
# Libraries
# ============================================================================

# Views are written in a session of their own corner, since a session with
# both corners gives the fast view the slow clock-to-output.
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER) [dict get $corners $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef [lindex $master 1]
}

foreach {corner code} $corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_${group}_${vt}_${code}_nldm_$date.lib.gz
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner [lindex $master 2 [expr {$corner eq "slow" ? 0 : 1}]]
    }
}

# ============================================================================
# Procedures shared by the stages
# ============================================================================

# A level's settings may name the constraint file of each mode.
proc constraint_file {mode} {
    global design
    if {[info exists ::constraint_files] && [dict exists $::constraint_files $mode]} {
        return [dict get $::constraint_files $mode]
    }
    return constraints/$design.$mode.sdc
}

proc read_constraints {{mode func}} {
    read_sdc [constraint_file $mode]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# The steps that repair timing run with scan enable free, so that the chain
# links get hold repair in the same pass as the functional paths, also where
# a chain passes from one clock to the other. Scan enable itself settles
# long before any edge that uses it and is a constant in both modes at
# sign-off, so it gets no hold padding. Sign-off times each mode with its
# own case analysis.
proc free_scan_enable {} {
    set clock [get_property [lindex [all_clocks] 0] name]
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock $clock 0 [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

proc load_stage {stage} {
    global build
    read_db $build/$stage.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

proc report_stage {stage} {
    global build
    set file $build/reports/$stage.timing.txt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    report_design_area > $build/reports/$stage.area.txt

    # Logic cells by threshold voltage, to hold SLVT to its share
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr counts $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set file [open $build/reports/$stage.vt.txt w]
    dict for {vt count} $counts {
        puts $file [format "%-4s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $file
}
