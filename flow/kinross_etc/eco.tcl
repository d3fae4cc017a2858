set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco/edits.tcl

set block [ord::get_db_block]

# START
# Every cell of the routed top is locked in place and kept from repair, so that only the copied
# gates, the new cells and their buffers move. Fillers come out for the new cells and go back in
# after routing.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# EDITS AND SWEEP
apply_edits $::env(ECO_EDITS)
set new_cells $::eco_new_cells
set new_cell_names $::eco_new_cell_names
set removed_cells [sweep_freed_drivers]
set touched_nets $::eco_touched_nets

# PLACEMENT
# The new cells are legalized with every other cell locked.
place_new_cells $new_cells
lock_start_cells $start_cells
detailed_placement
global_connect

# TIMING REPAIR AND ROUTING
# The gate delays csr_clk_out, which every AXI4-Lite output is timed against, so the nets of those
# ports, back to the registers that launch them, take hold buffers too. The first round times on
# the extraction of release 1.0, the second on that of the first round's wires.
set repair_nets [port_cone_nets $::env(ECO_REPAIR_PORTS) $touched_nets]

read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)
report_checks -path_delay min -through [get_pins -of_objects [get_cells $new_cell_names]] -group_path_count 5 \
  > $::env(STAGE_DIR)/hold_before.txt
repair_new_logic $start_cells $start_nets $repair_nets 10
set touched_nets [route_changed_nets $start_cells $touched_nets $::env(STAGE_DIR)/drc_first.rpt]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_DIR)/first.spef
read_spef $::env(STAGE_DIR)/first.spef
report_checks -path_delay min -group_path_count 5 -slack_max 10 > $::env(STAGE_DIR)/hold_first.txt
global_route -start_incremental
repair_new_logic $start_cells $start_nets $repair_nets 10
set touched_nets [route_changed_nets $start_cells $touched_nets $::env(STAGE_DIR)/drc.rpt]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(STAGE_DIR)/eco.odb

# RECORD
write_changes $::env(STAGE_DIR)/changes.txt $start_cells $removed_cells $touched_nets
estimate_parasitics -global_routing
report_layout $::env(STAGE_DIR)/report.txt
