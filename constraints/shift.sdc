# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# shift mode: every clock mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every flop shifts and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have only a typical view, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl

# tester interface, scan_clk
# the tester drives and samples every data port at the 100 MHz shift clock, with
# 4 ns of each period outside the block
set scan_reference [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] ref_* fb_* ring_in_* ring_node_id[*]}]
set_input_delay {*}$scan_reference -max 4000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set data_outputs [get_ports {scan_out[*] coef_* ring_out_*}]
set_output_delay {*}$scan_reference -max 4000 $data_outputs
set_output_delay {*}$scan_reference -min 0 $data_outputs

# functional clock ports
# they reach only the clock muxes, which case analysis holds on scan_clk,
# and take the same tester budget as the data ports
set functional_clocks [get_ports {core_clk obs_clk ring_clk}]
set_input_delay {*}$scan_reference -max 4000 $functional_clocks
set_input_delay {*}$scan_reference -min 0 $functional_clocks

# asynchronous resets
set reset_inputs [get_ports {core_rst_n obs_rst_n ring_rst_n}]
set_input_delay 0 -clock scan_clk $reset_inputs
# each reset reaches only reset synchronisers and synchroniser flops, whose
# recovery is bounded by one scan_clk period
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
# assertion is asynchronous and release is resynchronised, so removal is not timed
set_false_path -hold -from $reset_inputs
