# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name obs_clk -period 941 [get_ports obs_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# functional mode: every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]
# functional mode: the clock gates follow their enable registers and no flop shifts
set_case_analysis 0 [get_ports scan_en]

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

# actuator interface, core_clk
set core_reference [at_mean_arrival core_clk]
set reference_inputs [get_ports {ref_valid ref_data[*] ref_trigger}]
set_input_delay {*}$core_reference -max 380 $reference_inputs
set_input_delay {*}$core_reference -min 0 $reference_inputs
set coefficient_outputs [get_ports {coef_strobe coef_data[*]}]
set_output_delay {*}$core_reference -max 420 $coefficient_outputs
set_output_delay {*}$core_reference -min 0 $coefficient_outputs

# observation ADC interface, obs_clk
set observation_reference [at_mean_arrival obs_clk]
set feedback_inputs [get_ports {fb_valid fb_data[*]}]
set_input_delay {*}$observation_reference -max 470 $feedback_inputs
set_input_delay {*}$observation_reference -min 0 $feedback_inputs

# register ring, ring_clk
# ring_node_id is a strap, timed with the ring inputs that it is compared with
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$ring_reference -max 4500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -max 4500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# test ports
# scan_clk reaches only the clock muxes, which case analysis holds on their
# functional inputs. scan_in is static in this mode, and each scan_out follows
# the last flop of its chain, whose obs_clk and ring_clk paths the crossing
# bounds below cover.
# they get a nominal 100 ps budget, since nothing samples them in this mode.
set test_inputs [get_ports {scan_clk scan_in[*]}]
set_input_delay {*}$core_reference -max 100 $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -max 100 $test_outputs
set_output_delay {*}$core_reference -min 0 $test_outputs

# asynchronous resets
# each reset reaches only reset synchronisers and synchroniser flops. recovery is
# bounded by one core_clk period, the shortest of the receiving clocks.
set reset_inputs [get_ports {core_rst_n obs_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock obs_clk [get_ports obs_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
# assertion is asynchronous and release is resynchronised, so removal is not timed
set_false_path -hold -from $reset_inputs

# feedback crossing
# the Gray write pointer and the FIFO words cross into core_clk through two-stage
# synchronisers. one core_clk period keeps the pointer bits within a cycle of each other.
set_max_delay 941 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks core_clk]
# obs_clk and core_clk have no known phase, so hold is not timed between them
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks core_clk]
# the read side's pointer and reset flush return through obs_clk synchronisers,
# bounded by one obs_clk period
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks obs_clk]
# no known phase, so hold is not timed
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks obs_clk]

# ring handshake
# request and held write data reach core_clk through two-stage synchronisers,
# bounded by one core_clk period
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# asynchronous clocks, so hold is not timed
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# acknowledge and held read data reach ring_clk through two-stage synchronisers,
# bounded by one ring_clk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# asynchronous clocks, so hold is not timed
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
