set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $::env(VIEW_CORNER)
read_db $::env(INPUT_DB)

# OBSTRUCTIONS
# M1 to M5 are taken over the whole outline, so the top crosses the partition on M6 and up
# and reaches its pins and supply straps from above or from beside its edges.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/etc_channel.lef
