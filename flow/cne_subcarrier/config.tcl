# ============================================================================
# config.tcl : cne_subcarrier layout settings
# ============================================================================

# ============================================================================
# Macros
# ============================================================================

# Master, LEF, Liberty at the slow and fast corners (typical view in both)
set macro_masters [list \
    [list fakeram7_128x64 $platform/lef/fakeram7_128x64.lef \
        [list $libdir/fakeram7_128x64.lib $libdir/fakeram7_128x64.lib]] \
    [list fakeram_256x128 $platform/lef/fakeram_256x128.lef \
        [list $libdir/fakeram_256x128.lib $libdir/fakeram_256x128.lib]]]

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization   0.53
set core_aspect        1.5

# The released outline, which the first synthesis gave at that utilization
# and aspect. The chip's floorplan holds it, so later RTL keeps it.
set fixed_outline      {158.112 104.760}
set macro_channel      8.0
set macro_orientations {R0 MY}
set macro_row_halo     1.08
set macro_stack_gap    0.96

# Macro columns, west to east: instance pattern, column centre as a share
# of the core width (0 puts the column against the west edge), orientation,
# rank in the stack counted from the north edge. The RAM pins sit on the west edge in R0 (N),
# and MY turns them east. Back-to-back pairs abut at the column centre.
# Stacked RAMs keep a gap, since the end pins of two abutting RAMs are too
# close for the router to reach both on M4.
set macro_columns {
    *u_capture_ram.u_macro  0.00  MY  0
    *u_bank_e0.u_macro      0.35  R0  0
    *u_bank_e1.u_macro      0.35  R0  1
    *u_bank_d0.u_macro      0.35  MY  0
    *u_bank_d1.u_macro      0.35  MY  1
    *u_bank_xe.u_macro      0.70  R0  0
    *u_bank_xo.u_macro      0.70  R0  1
    *u_bank_xn.u_macro      0.70  R0  2
    *u_bank_ye.u_macro      0.70  MY  0
    *u_bank_yo.u_macro      0.70  MY  1
    *u_bank_yn.u_macro      0.70  MY  2
}

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_length           0.5
set pin_min_tracks       8

# Length of the supply pin segments in the abstract, one M5 strap pitch
set supply_pin_segment   5.4

# Port groups: name patterns, edge, stretch of that edge as shares
set pin_regions {
    {tap_data* tap_valid tap_ready}                  bottom  0.02  0.44
    {clk_dsp rst_dsp_n scan_en scan_in* scan_out*}   bottom  0.44  0.56
    {cfg_* res_* status*}                            bottom  0.56  0.98
}

# ============================================================================
# Routing
# ============================================================================

set signal_layers       {M2 M6}
set clock_layers        {M4 M6}
set top_layer           M6
set routing_adjustment  0.25

# ============================================================================
# Placement and scan
# ============================================================================

set place_density    0.65
set scan_chains      8
set scan_strips      columns
set scan_clock_order {clk_dsp}

# ============================================================================
# Clock tree and repair
# ============================================================================

set ram_clock_pins      {fakeram7_128x64 clk fakeram_256x128 clk}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_buffer_prefix clkbuf
set clock_max_skew      30
set hold_margin         10

# ============================================================================
# Fill
# ============================================================================

# Fill comes in every threshold voltage, so that each gap can match the
# implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
