set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl
source $flow_lib/report.tcl

# CORNERS AND MODES
# The slow corner alone up to placement. A stage that repairs hold names the fast corner too. Each
# corner is timed in both of sign-off's modes, so that hold repair also sees the shift mode's
# paths between the two clocks, which the functional mode does not time.
if {![info exists timing_corners]} {
  set timing_corners SS
}
set timing_modes {func shift}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [read_cell_libraries $timing_corners]

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design etc_channel
}

define_timing_scenes $timing_modes $libraries
read_mode_constraints $timing_modes $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
