set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $::env(VIEW_CORNER)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING VIEW
# The partition has no clock trees yet, so the view takes its clocks as ideal.
estimate_parasitics -placement
write_timing_model -library_name etc_channel_$::env(VIEW_NAME) -cell_name etc_channel \
  $::env(STAGE_DIR)/etc_channel_$::env(VIEW_NAME).lib
