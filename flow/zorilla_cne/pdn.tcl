# ============================================================================
# pdn.tcl : zorilla_cne power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and the M5 and M6 straps feed the spine logic. M7 straps are
# minimum width and sit on the two free tracks of every group of three
# (VDD on the first, VSS on the second), so they never touch a reserved
# track. They are the block's supply pins. The offset of a strap is that
# of its centre line.
set group_pitch [expr {$reserved_track_every * $reserved_track_pitch}]
set first_free  [expr {$reserved_track_offset + ($reserved_track_phase + 1) * $reserved_track_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $group_pitch -offset $first_free \
    -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ============================================================================
# Partition grid
# ============================================================================

# The partitions bring their supply on M6 straps; the M7 straps drop onto
# them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells cne_subcarrier \
    -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
