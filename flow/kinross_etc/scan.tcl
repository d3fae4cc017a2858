set constraints_after_scan 1
source [file dirname [info script]]/setup.tcl
source $flow_lib/scan.tcl

# SCAN FLOPS
# The constraints name registers, whose exceptions would be dropped with the flops that they
# name, so they are read once the flops are swapped.
set flops [swap_scan_flops]
puts "scan flops: [llength $flops]"
read_mode_constraints $timing_modes $::env(SDC_FILE)

# FIRST PLACEMENT
# The chains follow this placement. The scan enable tree waits for the final one, since timing
# moves the flops far from here across the band.
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -density 0.6

# CHAINS
# The top's four chains take its own flops. In shift mode the csr clock mux passes core_clk, so
# every chain shifts on core_clk. The csr flops lead chain 12 at the control end and the core
# flops nearest to them fill it up, so that the domains meet once in one chain. The other core
# flops are cut into three chains at their x thirds.
set core_flops [scan_flops_on $flops core_clk]
set on_core {}
foreach inst $core_flops {
  dict set on_core $inst 1
}
set csr_flops {}
foreach inst $flops {
  if {![dict exists $on_core $inst]} {
    lappend csr_flops $inst
  }
}
set csr_net [clock_root_net [lindex $csr_flops 0]]
foreach inst $csr_flops {
  if {[clock_root_net $inst] ne $csr_net} {
    error "scan flop [$inst getName] is on neither core_clk nor csr_clk"
  }
}
puts "core flops: [llength $core_flops], csr flops: [llength $csr_flops]"

set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [instance_center $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
set length [expr {int(ceil([llength $flops] / 4.0))}]
set first [expr {$length - [llength $csr_flops]}]
set rest [expr {[llength $by_x] - $first}]
set second [expr {$first + $rest / 3}]
set third [expr {$first + 2 * $rest / 3}]

set chains {}
foreach {name members} [list \
    12 [list $csr_flops [lrange $by_x 0 [expr {$first - 1}]]] \
    13 [list [lrange $by_x $first [expr {$second - 1}]]] \
    14 [list [lrange $by_x $second [expr {$third - 1}]]] \
    15 [list [lrange $by_x $third end]]] {
  set order {}
  foreach part $members {
    set order [concat $order [order_by_clock_branch $part]]
  }
  set order [keep_synchronizers_off_end $order]
  stitch_chain $order "scan_in\[$name\]" "scan_out\[$name\]" BUFx2_ASAP7_75t_R
  lappend chains $name core_clk "scan_in\[$name\]" "scan_out\[$name\]" $order
  puts "chain $name: [llength $order] flops"
}
write_chains $::env(STAGE_DIR)/chains.txt $chains

write_db $::env(STAGE_DIR)/scan.odb
report_layout $::env(STAGE_DIR)/report.txt
