set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl
source $flow_lib/report.tcl

# CORNERS
# The slow corner alone up to placement. A stage that repairs hold names the fast corner too.
if {![info exists timing_corners]} {
  set timing_corners SS
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $timing_corners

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
