# ============================================================================
# zorilla_cne_c.func.sdc : top-level constraints, stepping C, functional
# ============================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units).

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_dsp -period 909 [get_ports clk_dsp]
create_clock -name clk_mon -period 2000 [get_ports clk_mon]
set_clock_uncertainty -setup 30 [get_clocks {clk_dsp clk_mon}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp clk_mon}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds scan enable low, so the scan multiplexers and the
# test enables of the clock gates are not timed as data.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [get_ports tap_ready*]
set_load 10.0 [get_ports {mon_cfg_ready mon_res_data[*] mon_res_valid mon_res_last scan_out[*]}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================================
# Tap link, west edge, clk_dsp
# ============================================================================

set dsp [at_mean_arrival clk_dsp]
set_input_delay  {*}$dsp -max 400 [get_ports {tap_data[*] tap_valid[*]}]
set_input_delay  {*}$dsp -min 0   [get_ports {tap_data[*] tap_valid[*]}]
set_output_delay {*}$dsp -max 400 [get_ports tap_ready*]
set_output_delay {*}$dsp -min 0   [get_ports tap_ready*]

# Scan ports carry nothing while scan enable is low and have no budget in
# this mode. They keep a bound of one cycle, as the resets do, and their
# hold is timed in the shift mode.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 909 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# ============================================================================
# Monitor link, east edge, clk_mon
# ============================================================================

set mon_inputs  [get_ports {mon_cfg_data[*] mon_cfg_valid mon_cfg_last mon_res_ready}]
set mon_outputs [get_ports {mon_cfg_ready mon_res_data[*] mon_res_valid mon_res_last}]
set mon [at_mean_arrival clk_mon]
set_input_delay  {*}$mon -max 1000 $mon_inputs
set_input_delay  {*}$mon -min 0    $mon_inputs
set_output_delay {*}$mon -max 1000 $mon_outputs
set_output_delay {*}$mon -min 0    $mon_outputs

# ============================================================================
# Crossings between clk_dsp and clk_mon
# ============================================================================

# The Gray-coded FIFO pointers enter two-stage synchronizers of the other
# clock. The bound keeps the skew between pointer bits under one cycle of
# the faster clock, so that a synchronizer never samples two changed bits;
# hold has no meaning between the asynchronous clocks.
set pointer_sync [get_pins {u_cfg_fifo.u_sync_*.sync_meta*/D u_res_fifo.u_sync_*.sync_meta*/D}]
set_max_delay 909 -ignore_clock_latency -to $pointer_sync
set_false_path -hold -to $pointer_sync

# A FIFO word is read in the other clock only after its write pointer has
# passed the synchronizer, two read cycles later. The same bound keeps the
# word ahead of its pointer.
set fifo_words [get_cells {u_cfg_fifo.g_word*word_data* u_res_fifo.g_word*word_data*}]
set fifo_reads [get_cells {u_cfg_fifo.read_data* u_res_fifo.read_data*}]
set_max_delay 909 -ignore_clock_latency -from $fifo_words -to $fifo_reads
set_false_path -hold -from $fifo_words -to $fifo_reads

# Where a scan chain passes from the clk_mon flops to the clk_dsp flops, the
# hop ends on a scan input, which only the shift mode reads. The scan inputs
# of SDFH have setup and hold arcs that scan enable does not turn off, and
# the periods of 909 and 2000 ps have no common multiple in reach, so every
# hop from a clk_mon flop is bounded as a crossing. Between clk_mon flops
# the bound is tighter than their own period. Their hold is a check at the
# launching edge, which the shift mode makes on the same wires with the
# same uncertainty, so it is taken out here.
# Synthesis sees the flops before the scan swap, without scan inputs.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_mon] -to $scan_inputs
    set_false_path -hold -from [get_clocks clk_mon] -to $scan_inputs
}

# The reset ports are asynchronous and enter synchronizers in both clocks.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_mon_n}]
set_false_path -hold -from [get_ports {rst_dsp_n rst_mon_n}]
