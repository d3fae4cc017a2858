set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

# GLOBAL ROUTE
# Signals and clocks up to M7. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# PORT BUDGETS ON GLOBAL ROUTES
# The registers' mean clock arrival moves with the wires, so the constraints are read again
# once the routes give the clock nets their load.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

# TIMING REPAIR ON GLOBAL ROUTES
# Hold keeps the 10 ps of the clock-tree stage. The few ps by which flat timing reads hold worse
# than the views do lie inside the partitions, which keep 15 ps of their own.
# Setup again to 40 ps, near the goal of 41.4 ps; detailed routing has given the top 15 to 20 ps
# over its global routes.
global_route -start_incremental
repair_timing -setup -setup_margin 40
repair_hold 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_layout $::env(STAGE_DIR)/global_route.txt

# DETAILED ROUTE
# The router's first call stops after a fixed number of rounds, and at this size can leave a few
# dozen markers in the crossings west of the SRAM clusters. A second call starts from the routed
# die and clears them.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt
# The hard blockages that keep the rows under the SRAMs free of cells go before the fillers,
# which then run through those rows, so that each n-well reaches a tap (sign-off's well check
# found two islands between blocked rows in run 52).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(STAGE_DIR)/route.odb
report_layout $::env(STAGE_DIR)/report.txt
