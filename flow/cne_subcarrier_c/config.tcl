# ============================================================================
# config.tcl : cne_subcarrier layout settings, stepping C
# ============================================================================

source flow/cne_subcarrier/config.tcl

# ============================================================================
# Constraints
# ============================================================================

# The shift mode runs at 100 MHz in every stepping.
set constraint_files {
    func   constraints/cne_subcarrier_c.func.sdc
    shift  constraints/cne_subcarrier.shift.sdc
}

# ============================================================================
# Floorplan
# ============================================================================

# Stepping A's outline, so that the top's floorplan takes the partition
# unchanged
set fixed_outline {158.112 104.760}

# ============================================================================
# Spare cells
# ============================================================================

# Cells of one group. Stepping B's fix took mostly OR2 and AND2 gates,
# with buffers and three flip-flops, and those lead. The kit has no 2:1
# mux, so an AO22 with a spare inverter stands in for one. A metal fix
# cannot change a threshold voltage, and a fix of that kind ends a long
# carry path, so the OR2, AND2 and buffer spares are SLVT and the rest LVT.
set spare_cells {
    INVx2_ASAP7_75t_L      2
    BUFx2_ASAP7_75t_L      2
    BUFx4_ASAP7_75t_SL     1
    BUFx8_ASAP7_75t_SL     1
    NAND2x1_ASAP7_75t_L    2
    NOR2x1_ASAP7_75t_L     2
    AND2x2_ASAP7_75t_SL    3
    OR2x2_ASAP7_75t_SL     6
    AOI21x1_ASAP7_75t_L    1
    OAI21x1_ASAP7_75t_L    1
    AOI22x1_ASAP7_75t_L    1
    AO22x1_ASAP7_75t_L     1
    SDFHx1_ASAP7_75t_L     1
}

# Groups in each region, which is found by its instance names. The
# spectra unit, where the noise and cross sums sit, takes the most. The 12
# groups hold 288 cells and 48 ties, 1.1% of the partition's cells.
set spare_regions {
    u_engine_*    3
    u_spectra*    5
    u_sequencer*  2
    u_regs*       1
    u_capture*    1
}

set spare_tie         TIELOx1_ASAP7_75t_R
set spare_tie_fanout  16

# Distances in um from macros and the die edge, from their pin edges, and
# between group centres. The clearance is the 8 um macro channel and the
# 2 um that a group spreads from its centre.
set spare_halo        2.0
set spare_clearance   10.0
set spare_spacing     15.0

# ============================================================================
# Routing
# ============================================================================

set routed_slew_repair 1
