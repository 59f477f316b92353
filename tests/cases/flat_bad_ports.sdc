# ============================================================================
# flat_bad_ports.sdc : an output hold that the partition's register misses
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -max 0 -clock clk [get_ports din]
set_input_delay -min 30 -clock clk [get_ports din]
set_output_delay -max 0 -clock clk [get_ports {dout0 dout1}]
set_output_delay -min -100 -clock clk [get_ports {dout0 dout1}]
