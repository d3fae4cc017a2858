set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl
source $flow_lib/report.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views SS

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design etc_channel
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
