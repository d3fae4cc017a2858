set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $::env(VIEW_CORNER)
read_db $::env(INPUT_DB)
read_spef $::env(SPEF_FILE)

# TIMING VIEW
# The routed partition carries its clock trees, whose delays go into the arcs.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_timing_model -library_name etc_channel_$::env(VIEW_NAME) -cell_name etc_channel \
  $::env(STAGE_DIR)/etc_channel_$::env(VIEW_NAME).lib
