set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_lib/region.tcl

# GLOBAL ROUTE
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# PORT BUDGETS ON GLOBAL ROUTES
# The registers' mean clock arrival moves with the wires, so the constraints are read again
# once the routes give the clock nets their load.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

# TIMING REPAIR ON GLOBAL ROUTES
# Setup again to 60 ps, above the goal of 53.2 ps, as after the tree.
# Hold is repaired with 15 ps in hand, because flat timing at the top reads a block's hold a
# few ps worse than the block's own timing does.
set known [instance_names]
global_route -start_incremental
repair_timing -setup -setup_margin 60
repair_hold 15
puts "repair cells in regions: [join_regions_of_loads $known]"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_layout $::env(STAGE_DIR)/global_route.txt

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(STAGE_DIR)/route.odb
report_layout $::env(STAGE_DIR)/report.txt
