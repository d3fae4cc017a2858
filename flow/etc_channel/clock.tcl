set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_lib/region.tcl

# CLOCK TREES
# The trunks route on M4 and M5, whose resistance is less than half of the lower layers', and
# the leaves on the signal layers. Buffers are LVT, so the trees add nothing to the SLVT share.
# The receive domain's tree joins its region.
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

set known [instance_names]
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 -max_skew 30
puts "tree cells in regions: [join_regions_of_loads $known]"
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The constraints count the port delays from the registers' mean clock arrival once the tree
# stands, so they are read again after the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

# TIMING REPAIR
# Setup is repaired to 65 ps, above the configuration's goal of 53.2 ps at sign-off, since the
# repair stops at its margin and the extracted slack differs from the estimate by some ps.
set known [instance_names]
repair_timing -setup -setup_margin 65
repair_hold 10
puts "repair cells in regions: [join_regions_of_loads $known]"
detailed_placement
check_placement

estimate_parasitics -placement
write_db $::env(STAGE_DIR)/cts.odb
report_layout $::env(STAGE_DIR)/report.txt
