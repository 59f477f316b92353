# ============================================================================
# clock_slew_bad.sdc : a clock-path slew limit that no script measures
# ============================================================================

create_clock -name clk_dsp -period 1000 [get_ports clk_dsp]
set_max_transition 60 \
    -clock_path [get_clocks clk_dsp]
