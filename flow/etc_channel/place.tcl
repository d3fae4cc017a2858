source [file dirname [info script]]/setup.tcl

set_routing_layers -signal M2-M5 -clock M2-M5

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/placed.def
report_layout $::env(STAGE_DIR)/report.txt
