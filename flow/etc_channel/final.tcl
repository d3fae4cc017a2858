set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef

# REPORTS
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)
report_layout $::env(STAGE_DIR)/report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.txt
report_checks -path_delay min -group_path_count 10 -scene func_FF > $::env(STAGE_DIR)/hold.txt
