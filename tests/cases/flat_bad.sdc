# ============================================================================
# flat_bad.sdc : a clock that the partition's input path cannot meet
# ============================================================================

create_clock -name clk -period 60 [get_ports clk]
set_input_delay -max 0 -clock clk [get_ports din]
set_input_delay -min 30 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports {dout0 dout1}]
