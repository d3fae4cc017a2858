set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_lib/region.tcl
source [file dirname [info script]]/../eco/edits.tcl

set block [ord::get_db_block]

# START
# Every cell of the routed partition is locked in place and kept from repair, so that only the
# copied gates, the new registers and their buffers move. Fillers come out for the new cells and
# go back in after routing.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -start_incremental

# EDITS AND SWEEP
apply_edits $::env(ECO_EDITS)
set new_cells $::eco_new_cells
set new_cell_names $::eco_new_cell_names
set removed_cells [sweep_freed_drivers]

# PLACEMENT
# New registers on rx_clk join the strobe domain's fence, and the gates whose loads all lie in it
# follow them in, as the flow's own repair cells do.
place_new_cells $new_cells
connect_clock_pins $::eco_clock_pins
set rx_group [$block findGroup rx_domain]
foreach clock_pin $::eco_clock_pins {
  lassign $clock_pin name pin port
  if {$port eq "rx_clk"} {
    $rx_group addInst [$block findInst $name]
  }
}
puts "new cells in regions: [join_regions_of_loads $start_cells]"
lock_start_cells $start_cells
detailed_placement
global_connect
set touched_nets $::eco_touched_nets

# TIMING REPAIR AND ROUTING
# The first round times on the extraction of release 1.0, the second on that of the first
# round's wires. Hold keeps the flow's 15 ps in hand for flat timing at the top.
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)
report_checks -path_delay max -through [get_pins -of_objects [get_cells $new_cell_names]] -group_path_count 5 \
  > $::env(STAGE_DIR)/setup_before.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells $new_cell_names]] -group_path_count 5 \
  > $::env(STAGE_DIR)/hold_before.txt
set join_repair_cells {puts "repair cells in regions: [join_regions_of_loads $start_cells]"}
repair_new_logic $start_cells $start_nets $touched_nets 15 $join_repair_cells
set touched_nets [route_changed_nets $start_cells $touched_nets $::env(STAGE_DIR)/drc_first.rpt]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_DIR)/first.spef
read_spef $::env(STAGE_DIR)/first.spef
report_checks -path_delay max -group_path_count 5 -slack_max 20 > $::env(STAGE_DIR)/setup_first.txt
report_checks -path_delay min -group_path_count 5 -slack_max 15 > $::env(STAGE_DIR)/hold_first.txt
global_route -start_incremental
repair_new_logic $start_cells $start_nets $touched_nets 15 $join_repair_cells
set touched_nets [route_changed_nets $start_cells $touched_nets $::env(STAGE_DIR)/drc.rpt]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(STAGE_DIR)/eco.odb

# RECORD
write_changes $::env(STAGE_DIR)/changes.txt $start_cells $removed_cells $touched_nets
estimate_parasitics -global_routing
report_layout $::env(STAGE_DIR)/report.txt
