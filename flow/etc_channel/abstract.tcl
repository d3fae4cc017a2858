set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $::env(VIEW_CORNER)
read_db $::env(INPUT_DB)

# OBSTRUCTIONS
# The placed partition has no signal wires yet, so M1 to M5 are blocked over the whole outline
# for the top, which then crosses it on M6 and up only.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/etc_channel.lef
