set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $::env(VIEW_CORNER)

# The kit's SRAM views are typical only, so every corner reads the same one.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# The partitions are timed from their own routed netlist and extraction, not from their views,
# so that no model is built on another. The link gives every copy but the first a module of
# its own, named after the instance.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier kinross_etc

set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match etc_channel* [get_property $cell ref_name]]} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 4} {
  error "expected four channel partitions, found [llength $partitions]"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# TIMING VIEW
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The model keeps the arcs of one clock at an output. csr_block, a core_clk register whose setup
# to the AXI4-Lite ready and valid outputs is false, would stand there in place of the csr_clk
# registers' arcs and hide their longer paths, so it is left out of the views. Its hold paths to
# those outputs are then missing from the views, which is optimistic wherever they are shorter
# than those of the csr_clk registers.
set_disable_timing [get_cells -hierarchical *u_clocking*csr_block*]
write_timing_model -library_name kinross_etc_$::env(VIEW_NAME) -cell_name kinross_etc \
  $::env(STAGE_DIR)/kinross_etc_$::env(VIEW_NAME).lib
