# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set design   $::env(DESIGN)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libdir   $platform/lib/NLDM
file mkdir $out

set_thread_count $::env(NUM_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# RVT first: it sets the units and the tie cells.
foreach vt {RVT LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
}
read_liberty $libdir/fakeram7_128x64.lib
read_liberty $libdir/fakeram_256x128.lib
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    foreach lib $::env(SYNTH_EXTRA_LIBS) { read_liberty $lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
source $platform/setRC.tcl

# Fractional sizes crowd the pins. DFFHQx4 has no scan twin, and scan flops,
# negative-edge flops, latches and flops with asynchronous controls are kept
# out, so that every flop maps to DFFHQN and swaps one to one to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* ICGx*DC*}

# ============================================================================
# Design
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $design]
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend read_options -blackbox $module }
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

report_results                       > $out/synth_results.txt
report_estimate                      > $out/synth_estimate.txt
report_checks -path_count 20         > $out/synth_paths.txt
report_cell_usage -flat              > $out/synth_cells.txt
report_design_area                   > $out/synth_area.txt

write_netlist $out/1_synth.v
