# ============================================================================
# flat_bad_part.sdc : partition constraints of the flat timing case
# ============================================================================

create_clock -name clk -period 60 [get_ports clk]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
