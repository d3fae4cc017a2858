# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 1000 [get_ports rx_clk$lane]
}

# csr_clk is core_clk divided by two. It is created on the output gate of the csr clock mux and
# not on the divider's register, because the tree builder stops on a generated clock there.
set csr_mux_gate [get_cells -hierarchical *u_csr_clock_mux* -filter "ref_name !~ INV*"]
set csr_mux_output [get_pins -of_objects $csr_mux_gate -filter "direction == output"]
create_generated_clock -name csr_clk -source [get_ports core_clk] -divide_by 2 $csr_mux_output

# The AXI4-Lite master takes csr_clk from csr_clk_out, and its port delays count from that pin.
# The port's clock gate holds it low after a core reset, and its enable is timed as the gate's own
# check against csr_clk.
create_generated_clock -name csr_clk_out -source $csr_mux_output -divide_by 1 [get_ports csr_clk_out]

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
# Scan is off in the functional mode, and the mux gives csr_clk from the divider. The layout
# flow reads this mode with the case analysis, as sign-off does. scan_pins_free, set ahead of
# this file, would leave both pins free.
if {![info exists ::scan_pins_free]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CORE_CLK: COMPUTE PORT
set compute_inputs [get_ports {cmp_req_valid cmp_req_write cmp_req_addr* cmp_req_wdata* cmp_rsp_ready}]
set_input_delay {*}$core -max 470 $compute_inputs
set_input_delay {*}$core -min 0 $compute_inputs
set compute_outputs [get_ports {cmp_req_ready cmp_rsp_valid cmp_rsp_rdata* cmp_rsp_error}]
set_output_delay {*}$core -max 470 $compute_outputs
set_output_delay {*}$core -min 0 $compute_outputs

# CORE_CLK: WEIGHT BROADCAST
set broadcast_inputs [get_ports wbc_in_*]
set_input_delay {*}$core -max 515 $broadcast_inputs
set_input_delay {*}$core -min 0 $broadcast_inputs
set broadcast_outputs [get_ports wbc_out_*]
set_output_delay {*}$core -max 515 $broadcast_outputs
set_output_delay {*}$core -min 0 $broadcast_outputs

# CORE_CLK: TSV COMMANDS AND WRITE DATA
set tsv_outputs [get_ports {tx_cmd* tx_wdata*}]
set_output_delay {*}$core -max 410 $tsv_outputs
set_output_delay {*}$core -min 0 $tsv_outputs

# CORE_CLK: SCAN PORTS
# Chain 3k+2 shifts on the strobe of partition k, and every other chain on core_clk.
set scan_inputs [get_ports {scan_en scan_mode}]
set scan_outputs {}
foreach chain {0 1 3 4 6 7 9 10 12 13 14 15} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 500 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# CSR_CLK_OUT: AXI4-LITE
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay -clock csr_clk_out -max 940 $axi_inputs
set_input_delay -clock csr_clk_out -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay -clock csr_clk_out -max 940 $axi_outputs
set_output_delay -clock csr_clk_out -min 0 $axi_outputs

# RX_CLK0 TO RX_CLK3: TSV READ DATA
# Each window counts from its own strobe edge at the pin, so these delays take no reference register.
foreach lane {0 1 2 3} {
  set tsv_inputs [get_ports [list rx_data$lane* rx_valid$lane]]
  set_input_delay -clock rx_clk$lane -max 375 $tsv_inputs
  set_input_delay -clock rx_clk$lane -min 110 $tsv_inputs
}

# RX_CLK0 TO RX_CLK3: SCAN CHAINS
foreach lane {0 1 2 3} {
  set chain [expr {3 * $lane + 2}]
  set strobe [at_mean_arrival rx_clk$lane]
  set_input_delay {*}$strobe -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$strobe -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$strobe -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$strobe -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The core and csr resets are asynchronous to every clock and go only to the first stage of
# their synchronizers, so they are bounded by the crossing limit instead of a port budget.
set_max_delay 640 -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]

# Each lane reset goes straight to its channel partition, which holds 540 ps of the 640 ps from
# its pin to the first stages inside. The top keeps the other 100 ps from the port to the pin,
# since the partition sits on the south edge right above these pins.
foreach lane {0 1 2 3} {
  set_max_delay 100 -ignore_clock_latency -from [get_ports rx_rst_n$lane] -to [get_pins u_channel$lane/rx_rst_n]
}
