# CLOCKS
# Every clock comes from the tester at 200 MHz while the chains shift, so they are timed together.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name rx_clk -period 5000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# Both are held high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set strobe [at_mean_arrival rx_clk]

# CORE_CLK PORTS
# Chains 0 and 1 shift on core_clk, and chain 2 on rx_clk.
set core_inputs [get_ports {core_rst iss_* wrq_* cfg_* scan_en scan_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {ret_* done_* sts_* tx_cmd* tx_wdata* scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RX_CLK PORTS
set strobe_inputs [get_ports {rx_data* rx_valid scan_in[2]}]
set_input_delay {*}$strobe -max 1000 $strobe_inputs
set_input_delay {*}$strobe -min 0 $strobe_inputs
set_output_delay {*}$strobe -max 1000 [get_ports {scan_out[2]}]
set_output_delay {*}$strobe -min 0 [get_ports {scan_out[2]}]

# LANE RESET
# rx_rst_n stays asynchronous while shifting, and keeps its share of the bound to the first stages.
set_max_delay 540 -ignore_clock_latency -from [get_ports rx_rst_n]
