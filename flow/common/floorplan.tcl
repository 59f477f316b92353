# ============================================================================
# floorplan.tcl : outline, macros, taps, power grid and pins
# ============================================================================

source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_constraints
source $platform/setRC.tcl

# Outline and macros
source flow/$level/floorplan.tcl

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# Power grid
source flow/$level/pdn.tcl

# Routing blockages
if {[file exists flow/$level/blockages.tcl]} {
    source flow/$level/blockages.tcl
}

# Pins
source flow/common/pins.tcl

report_design_area
save_stage 2_floorplan
