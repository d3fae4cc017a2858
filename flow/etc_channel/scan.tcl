set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl
source $flow_lib/report.tcl
source $flow_lib/scan.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views SS
read_db $::env(INPUT_DB)

# SCAN FLOPS
# The constraints name registers, whose exceptions would be dropped with the flops that they
# name, so they are read once the flops are swapped.
set flops [swap_scan_flops]
puts "scan flops: [llength $flops]"

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# FIRST PLACEMENT
global_placement -density 0.6

# CHAINS
# Two chains on core_clk, split at the median x into a west and an east half, and one on
# rx_clk through the receive region.
set core_flops [scan_flops_on $flops core_clk]
set rx_flops [scan_flops_on $flops rx_clk]
if {[llength $core_flops] + [llength $rx_flops] != [llength $flops]} {
  error "[expr {[llength $flops] - [llength $core_flops] - [llength $rx_flops]}] scan flops on neither clock"
}
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [instance_center $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set half [expr {[llength $by_x] / 2}]
set west {}
set east {}
foreach item [lrange $by_x 0 [expr {$half - 1}]] {
  lappend west [lindex $item 1]
}
foreach item [lrange $by_x $half end] {
  lappend east [lindex $item 1]
}

set chains {}
set all_ordered {}
# Each chain runs through the flops behind one clock gate at a time. Flops behind different
# gates see the clock tens of ps apart, and a chain link between them needs hold padding (1,963
# cells on the write buffer's links at run 41).
foreach {name clock members} [list 0 core_clk $west 1 core_clk $east 2 rx_clk $rx_flops] {
  set order [keep_synchronizers_off_end [order_by_clock_branch $members]]
  stitch_chain $order "scan_in\[$name\]" "scan_out\[$name\]" BUFx2_ASAP7_75t_R
  lappend chains $name $clock "scan_in\[$name\]" "scan_out\[$name\]" $order
  set all_ordered [concat $all_ordered $order]
  puts "chain $name on $clock: [llength $order] flops"
}
write_chains $::env(STAGE_DIR)/chains.txt $chains

# SCAN ENABLE TREE
# The clock gates whose test pin is on scan_en join the tree after the flops.
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set gates {}
foreach gate [clock_gates] {
  if {[[$gate findITerm SE] getNet] eq $scan_en_net} {
    [$gate findITerm SE] disconnect
    lappend gates $gate
  }
}
lassign [build_enable_tree scan_en [concat $all_ordered $gates] 24 16 BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_R] leaves branches
puts "scan enable tree: 1 root, $branches branches, $leaves leaves"

write_db $::env(STAGE_DIR)/scan.odb
report_layout $::env(STAGE_DIR)/report.txt
