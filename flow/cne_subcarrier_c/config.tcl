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
