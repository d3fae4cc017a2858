set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl
source $flow_lib/report.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views SS

# MACROS
# The kit's SRAM views are typical only. The channel partition comes as its abstract and its
# slow timing view.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach view $::env(BLOCK_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  } else {
    read_liberty $view
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design kinross_etc
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which the power grid's analysis needs.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
