# CLOCKS
# Every clock comes from the tester at 200 MHz while the chains shift, so they are timed together.
create_clock -name core_clk -period 5000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 5000 [get_ports rx_clk$lane]
}

# scan_mode sets the csr clock mux to core_clk, so the csr flops shift on core_clk, which also
# leaves on csr_clk_out. The AXI4-Lite port delays count from that pin.
create_generated_clock -name csr_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports csr_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros come with a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# TEST PINS
# Both are held high for the whole shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CORE_CLK PORTS
# Chain 3k+2 shifts on the strobe of partition k, and every other chain on core_clk.
set core_inputs [get_ports {cmp_req_valid cmp_req_write cmp_req_addr* cmp_req_wdata* cmp_rsp_ready wbc_in_* scan_en scan_mode}]
set core_outputs [get_ports {cmp_req_ready cmp_rsp_valid cmp_rsp_rdata* cmp_rsp_error wbc_out_* tx_cmd* tx_wdata*}]
foreach chain {0 1 3 4 6 7 9 10 12 13 14 15} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CSR_CLK_OUT: AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay -clock csr_clk_out -max 1000 $axi_inputs
set_input_delay -clock csr_clk_out -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay -clock csr_clk_out -max 1000 $axi_outputs
set_output_delay -clock csr_clk_out -min 0 $axi_outputs

# RX_CLK0 TO RX_CLK3 PORTS
foreach lane {0 1 2 3} {
  set chain [expr {3 * $lane + 2}]
  set strobe [at_mean_arrival rx_clk$lane]
  set strobe_inputs [get_ports [list rx_data$lane* rx_valid$lane "scan_in\[$chain\]"]]
  set_input_delay {*}$strobe -max 1000 $strobe_inputs
  set_input_delay {*}$strobe -min 0 $strobe_inputs
  set_output_delay {*}$strobe -max 1000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$strobe -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The resets stay asynchronous while shifting, and keep their bounds to the first stages. Each
# lane reset keeps the top's 100 ps share to its partition's pin.
set_max_delay 640 -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]
foreach lane {0 1 2 3} {
  set_max_delay 100 -ignore_clock_latency -from [get_ports rx_rst_n$lane] -to [get_pins u_channel$lane/rx_rst_n]
}
