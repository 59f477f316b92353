# ============================================================================
# config.tcl : zorilla_cne layout settings
# ============================================================================

# ============================================================================
# Partition views
# ============================================================================

# Master, abstract, Liberty at the slow and fast corners
set partition_views [file join [file dirname $build] cne_subcarrier views]
set macro_masters [list \
    [list cne_subcarrier $partition_views/cne_subcarrier.lef \
        [list $partition_views/cne_subcarrier_slow.lib $partition_views/cne_subcarrier_fast.lib]]]

# ============================================================================
# Floorplan
# ============================================================================

# Two rows of four partitions with their pin edges on a central spine that
# holds all top logic. The south row is mirrored (MX) to face the spine and
# runs east to west, so that the scan chains, which pass u_sc0 to u_sc7 in
# order, make short hops (u_sc3 to u_sc4 across the spine at the east end,
# u_sc7 to the scan ports at the west end).
set core_aspect         2.0
set spine_height        125.0
set partition_channel   8.64
set max_row_channel     10.0
set edge_margin         2.16
set macro_channel       8.0
set macro_row_halo      1.08
set macro_orientations  {R0 MX}
set partition_rows {
    north  R0  {u_sc0 u_sc1 u_sc2 u_sc3}
    south  MX  {u_sc7 u_sc6 u_sc5 u_sc4}
}

# Every third M7 track over the whole outline is reserved for a chip bus
# that passes over the block. Tracks run at 0.016 + 0.064 k um from the
# west edge, and those with k divisible by 3 are reserved (phase 0).
set reserved_layer        M7
set reserved_track_offset 0.016
set reserved_track_pitch  0.064
set reserved_track_every  3
set reserved_track_phase  0

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal {M4 M6}
set pin_layer_vertical   M5
set pin_min_tracks       3

# Port groups: name patterns, edge, stretch of that edge as shares. Both
# stretches lie inside the spine.
set pin_regions {
    {tap_data* tap_valid* tap_ready* clk_dsp rst_dsp_n scan_*}  left   0.34  0.66
    {mon_* clk_mon rst_mon_n}                                   right  0.34  0.66
}

# The hand-off abstract leaves M7 open apart from the supply straps, which
# are the block's supply pins, so that the chip's bus can use the reserved
# tracks.
set abstract_open_layers {M7}

# ============================================================================
# Routing
# ============================================================================

# M7 carries only the supply straps and the reserved tracks, and has no
# free track for a signal.
set signal_layers       {M2 M6}
set clock_layers        {M4 M6}
set top_layer           M7
set routing_adjustment  0.25

# ============================================================================
# Placement and scan
# ============================================================================

set place_density        0.55
set west_register_depth  20.0
set part_register_depth  20.0
set scan_chains          8
set scan_strips          rows
set scan_tail            u_sc0
set scan_clock_order     {clk_mon clk_dsp}

# ============================================================================
# Clock tree and repair
# ============================================================================

set ram_clock_pins      {}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_buffer_prefix clkbuf
set clock_max_skew      30
set hold_margin         10
set routed_hold_margin  5

# The functional constraints leave the scan ports untimed, so the router's
# repair also keeps hold in the shift mode.
set hold_modes          {shift}

# The tap registers at the west edge take their clock 40 ps ahead of the
# mean. The tap inputs arrive at the mean with no minimum delay, and the 5%
# derates on a 0.7 ns tree otherwise cost every one of them a chain of hold
# buffers. Sign-off holds port registers within 50 ps of the mean.
set early_clock_pins    {u_tap_pipe.g_lane*.west_*/CLK}
set early_clock_ahead   40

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
