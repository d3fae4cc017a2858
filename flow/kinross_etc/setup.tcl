set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl
source $flow_lib/report.tcl

# CORNERS AND MODES
# The slow corner alone up to placement. A stage that repairs hold names the fast corner too. Each
# corner is timed in both of sign-off's modes.
if {![info exists timing_corners]} {
  set timing_corners SS
}
set timing_modes {func shift}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries [read_cell_libraries $timing_corners]

# MACROS
# The kit's SRAM views are typical only, so every corner reads the same one. The channel
# partition comes as its abstract and one timing view a corner.
set srams {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set partition_views {SS slow TT typical FF fast}
foreach macro $srams {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
foreach view $::env(BLOCK_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  }
}
foreach macro $srams {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach corner $timing_corners {
  foreach macro $srams {
    dict lappend libraries $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  foreach view $::env(BLOCK_VIEWS) {
    if {[string match *_[dict get $partition_views $corner].lib $view]} {
      read_liberty $view
      dict lappend libraries $corner $view
    }
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design kinross_etc
}

define_timing_scenes $timing_modes $libraries

# The scan stage reads the constraints itself once the flops are swapped.
if {![info exists constraints_after_scan]} {
  read_mode_constraints $timing_modes $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which the power grid's analysis needs.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
