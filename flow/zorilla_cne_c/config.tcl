# ============================================================================
# config.tcl : zorilla_cne layout settings, stepping C
# ============================================================================

source flow/zorilla_cne/config.tcl

# ============================================================================
# Partition views
# ============================================================================

set partition_views [file join [file dirname $build] cne_subcarrier_c views]
set macro_masters [list \
    [list cne_subcarrier $partition_views/cne_subcarrier.lef \
        [list $partition_views/cne_subcarrier_slow.lib $partition_views/cne_subcarrier_fast.lib]]]

# ============================================================================
# Constraints
# ============================================================================

set constraint_files {
    func   constraints/zorilla_cne_c.func.sdc
    shift  constraints/zorilla_cne.shift.sdc
}

# ============================================================================
# Pins
# ============================================================================

# The top's ports stand in stepping A's places, so that the chip floorplan
# takes stepping C unchanged.
set pin_places_def [file join [file dirname $build] zorilla_cne 2_floorplan.def]

# ============================================================================
# Scan
# ============================================================================

# The functional mode bounds the scan ports by one clk_dsp period, which
# the path from u_sc7 across the spine to scan_out does not meet, so each
# chain ends on a top flop beside its scan output.
set scan_end_beside_port 1

# ============================================================================
# Spare cells
# ============================================================================

# Smaller groups than the partition's, with the same threshold voltages,
# one in each part of the spine logic. The 5 groups hold 55 cells and 15 ties.
set spare_cells {
    INVx2_ASAP7_75t_L     1
    BUFx4_ASAP7_75t_SL    1
    NAND2x1_ASAP7_75t_L   1
    NOR2x1_ASAP7_75t_L    1
    AND2x2_ASAP7_75t_SL   1
    OR2x2_ASAP7_75t_SL    2
    AOI21x1_ASAP7_75t_L   1
    OAI21x1_ASAP7_75t_L   1
    AO22x1_ASAP7_75t_L    1
    SDFHx1_ASAP7_75t_L    1
}

set spare_regions {
    u_tap_pipe*   1
    u_gather*     1
    u_cfg_*       1
    u_ir_scale*   1
    u_mon_*       1
}

set spare_tie         TIELOx1_ASAP7_75t_R
set spare_tie_fanout  16

# Distances in um from macros and the die edge, from their pin edges, and
# between group centres. The clearance is the 8 um macro channel and the
# 2 um that a group spreads from its centre.
set spare_halo        2.0
set spare_clearance   10.0
set spare_spacing     15.0
