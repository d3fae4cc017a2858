# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Scan is off in the functional mode. The layout flow sets scan_pins_free to leave both pins
# free, so that the shift paths get hold repair as well.
if {![info exists ::scan_pins_free]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CORE_CLK: CORE-SIDE PORTS
# Both ends are registers on core_clk. The top keeps 600 ps for its wires across the band,
# and the partition has the rest from pin to register.
set core_inputs [get_ports {iss_* wrq_* cfg_*}]
set_input_delay {*}$core -max 600 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {ret_* done_* sts_*}]
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CORE_CLK: SYNCHRONIZED CORE RESET
set_input_delay {*}$core -max 200 [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]

# CORE_CLK: TSV COMMANDS AND WRITE DATA
set tsv_outputs [get_ports {tx_cmd* tx_wdata*}]
set_output_delay {*}$core -max 410 $tsv_outputs
set_output_delay {*}$core -min 0 $tsv_outputs

# CORE_CLK: SCAN PORTS
# Chains 0 and 1 shift on core_clk, and chain 2 on rx_clk.
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 500 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# RX_CLK: TSV READ DATA
# The window counts from the strobe edge at the pin, so these delays take no reference register.
set tsv_inputs [get_ports {rx_data* rx_valid}]
set_input_delay -clock rx_clk -max 375 $tsv_inputs
set_input_delay -clock rx_clk -min 110 $tsv_inputs

# RX_CLK: SCAN CHAIN 2
set strobe [at_mean_arrival rx_clk]
set_input_delay {*}$strobe -max 500 [get_ports {scan_in[2]}]
set_input_delay {*}$strobe -min 0 [get_ports {scan_in[2]}]
# The top times scan_out[2] from its rx_clk pin, behind which it sees no register, so the
# partition's own clock insertion (about 130 ps at the slow corner) and the top's wire to its port
# both fall in the top's 500 ps. The partition keeps 250 ps of it for them.
set_output_delay {*}$strobe -max 750 [get_ports {scan_out[2]}]
set_output_delay {*}$strobe -min 0 [get_ports {scan_out[2]}]

# LANE RESET
# rx_rst_n is asynchronous to both clocks and goes only to the first stages of its two
# synchronizers. It takes a bound in place of a port budget: 540 ps of the 640 ps allowed
# from the top's port, since the top keeps 100 ps to reach this pin.
set_max_delay 540 -ignore_clock_latency -from [get_ports rx_rst_n]

# CORE_CLK TO RX_CLK
# The core reset is registered once on core_clk and then retimed into the strobe domain by a
# two-stage synchronizer. Its path is bounded by the crossing limit, and hold does not apply
# across unrelated clocks.
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_lane_state*core_reset_launch*] -to [get_cells -hierarchical *u_rx_core_reset*stage1*]
set_false_path -hold -from [get_cells -hierarchical *u_lane_state*core_reset_launch*] -to [get_cells -hierarchical *u_rx_core_reset*stage1*]

# The read pointer is Gray coded, so the first stage never samples more than one changing bit.
# The bound keeps the bits within one core cycle of each other at the synchronizer.
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_elastic_buffer*read_gray*] -to [get_cells -hierarchical *u_read_pointer_sync*stage1*]
set_false_path -hold -from [get_cells -hierarchical *u_elastic_buffer*read_gray*] -to [get_cells -hierarchical *u_read_pointer_sync*stage1*]

# RX_CLK TO CORE_CLK
# The write pointer is Gray coded like the read pointer, and takes the same bound.
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_elastic_buffer*write_gray*] -to [get_cells -hierarchical *u_write_pointer_sync*stage1*]
set_false_path -hold -from [get_cells -hierarchical *u_elastic_buffer*write_gray*] -to [get_cells -hierarchical *u_write_pointer_sync*stage1*]

# A buffer word is written at least two core cycles before the synchronized write pointer lets
# the read register take it, so the word is stable when read. The bound keeps that margin.
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_elastic_buffer*entry*] -to [get_cells -hierarchical *u_elastic_buffer*read_data*]
set_false_path -hold -from [get_cells -hierarchical *u_elastic_buffer*entry*] -to [get_cells -hierarchical *u_elastic_buffer*read_data*]

# The lap bits are written with their words and sampled on core_clk twice: before the read, to
# let it go ahead, and after it, to catch an overwrite. They take the word path's bound, which
# keeps each sample within a cycle of the write.
set lap_samples [get_cells -hierarchical {*u_elastic_buffer*lap_next* *u_elastic_buffer*late_flush*}]
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_elastic_buffer*entry_lap*] -to $lap_samples
set_false_path -hold -from [get_cells -hierarchical *u_elastic_buffer*entry_lap*] -to $lap_samples

# The write side's stop flag is a level that holds until the write side is reset. It takes the
# Gray buses' bound, so that the core sees it within the cycle that the lane-down time assumes.
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_elastic_buffer*write_stopped*] -to [get_cells -hierarchical *u_overflow_sync*stage1*]
set_false_path -hold -from [get_cells -hierarchical *u_elastic_buffer*write_stopped*] -to [get_cells -hierarchical *u_overflow_sync*stage1*]

# The write side's release is an asynchronous reset for the read pointer, synchronized in the
# core domain like the other resets, so that neither side samples the other's pointer jumping.
set_max_delay 640 -ignore_clock_latency -from [get_cells -hierarchical *u_lane_state*rx_release*] -to [get_cells -hierarchical *u_write_side_reset*stage1*]
set_false_path -hold -from [get_cells -hierarchical *u_lane_state*rx_release*] -to [get_cells -hierarchical *u_write_side_reset*stage1*]
