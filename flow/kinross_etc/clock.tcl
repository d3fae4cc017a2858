set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl
source $flow_lib/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core_net [[$block findBTerm core_clk] getNet]

# ROOM FOR HOLD BUFFERS
# The legalizer takes soft blockages for hard ones, so the room kept beside the SRAM pins is
# opened for the repairs.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# CSR CLOCK SOURCE
# The divider, the inverter behind it and the clock mux move to the middle of the csr flops,
# where the csr tree starts at the mux. The mux takes core_clk on two pins.
set mux [sta::sta_to_db_inst [lindex [get_cells -hierarchical *u_csr_clock_mux* -filter "ref_name !~ INV*"] 0]]
set mux_clock_pins {}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set csr_net [$iterm getNet]
  } elseif {[$iterm getNet] eq $core_net} {
    lappend mux_clock_pins $iterm
  }
}
set source_cells [list $mux]
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  set path {}
  while {[$iterm isInputSignal] && $net ne "NULL" && $net ne $core_net} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend path $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      set divider $driver
      set source_cells [lsort -unique [concat $source_cells $path]]
      break
    }
    if {![string match {INV*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

set csr_flops {}
set sum_x 0
set sum_y 0
foreach iterm [$csr_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set inst [$iterm getInst]
    lappend csr_flops $inst
    lassign [instance_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set csr_x [expr {$sum_x / [llength $csr_flops]}]
set csr_y [expr {$sum_y / [llength $csr_flops]}]

# Repair put buffers between the divider and the mux while they stood apart. They go, and the
# source's cells take LVT and more drive, since their delay adds to every csr flop's clock.
set source_buffers {}
set kept {}
foreach inst $source_cells {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend source_buffers [$inst getName]
  } else {
    lappend kept $inst
  }
}
set source_cells $kept
if {[llength $source_buffers] > 0} {
  remove_buffers {*}$source_buffers
}
foreach inst $source_cells {
  set faster [$db findMaster [regsub {x[0-9]+_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName] {x2_ASAP7_75t_L}]]
  if {$inst eq $divider} {
    set faster [$db findMaster SDFHx4_ASAP7_75t_L]
  }
  if {$faster ne "NULL"} {
    $inst swapMaster $faster
  }
  $inst setLocation $csr_x $csr_y
}
puts "csr clock source: [llength $source_cells] cells at [expr {$csr_x / 1000.0}] [expr {$csr_y / 1000.0}] um, [llength $csr_flops] csr flops"

# The divider's other loads, its own next state and the scan chain, move behind a buffer, so
# that the clock path from the divider stays as it is while hold repair pads those paths.
set divider_output [[$divider findITerm QN] getNet]
set other_loads {}
foreach iterm [$divider_output getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $source_cells [$iterm getInst]] < 0} {
    lappend other_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $other_loads -buffer_name csr_divider_loads \
  -net_name csr_divider_loads -location [list [expr {$csr_x / 1000.0}] [expr {$csr_y / 1000.0}]]

# OFF THE TREE
# The SRAM clock pins join the register tree once it stands, and the csr source is hung on it
# then, so that the tree builder sees neither.
set sram_clock_pins {}
foreach iterm [$core_net getITerms] {
  if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm [concat $sram_clock_pins $mux_clock_pins [list [$divider findITerm CLK]]] {
  $iterm disconnect
}

# CLOCK TREES
# Trunks route on M4 to M7, and buffers are LVT, so the trees add nothing to the SLVT share.
# The partitions' clock pins are balanced with their own insertion from their timing views.
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_size 24 -max_skew 30

# SRAMS ON THE REGISTER TREE
# Each SRAM takes a leaf of its own beside the register leaf whose buffer is nearest to it, on
# the same branch net, at the SRAM's clock pins. Its buffer is a strong one, since an SRAM
# clock pin loads as much as forty flops. Only leaves whose buffers lead back to the port
# count, because a leaf behind a clock gate or the csr clock mux would gate or divide the
# SRAM's clock.
proc on_free_core_tree {leaf core_net} {
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL" && $net ne $core_net} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq $core_net}]
}

set csr_flop_names {}
foreach inst $csr_flops {
  dict set csr_flop_names [$inst getName] 1
}
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [dict exists $csr_flop_names [$inst getName]]} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstDriverInst]
  if {$driver ne "NULL" && ![dict exists $leaves $driver] && [$driver findITerm A] ne "NULL"
      && [on_free_core_tree $driver $core_net]} {
    dict set leaves $driver 1
  }
}
set srams {}
foreach iterm $sram_clock_pins {
  dict lappend srams [$iterm getInst] $iterm
}
foreach sram [dict keys $srams] {
  set pins [dict get $srams $sram]
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set distance 1e12
  foreach leaf [dict keys $leaves] {
    lassign [instance_center $leaf] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) < $distance} {
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      set nearest $leaf
    }
  }
  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clock
  set leaf [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] $name]
  [$leaf findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
}

# BROADCAST INPUT STAGE
# The west stage's flops take the broadcast straight from its pins. The input budget counts
# from the early clock of the register nearest the mean, while these flops stand at the far west
# end and take a late one, so every bit would need several hold buffers. Their leaf buffers take
# their clock one tree level earlier, which keeps them within the port registers' spread.
set moved 0
foreach leaf [dict keys $leaves] {
  set output [[$leaf findITerm Y] getNet]
  set sinks 0
  set west 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[string match *u_stage_west* [[$iterm getInst] getName]]} {
        incr west
      }
    }
  }
  if {$sinks == 0 || $west != $sinks} {
    continue
  }
  set parent [[[$leaf findITerm A] getNet] getFirstDriverInst]
  if {$parent eq "NULL" || [$parent findITerm A] eq "NULL"} {
    continue
  }
  set upper [[$parent findITerm A] getNet]
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $upper
  incr moved
}
puts "broadcast input stage: $moved leaves one level earlier"

# CSR CLOCK BRANCH
# The csr tree starts behind the divider, whose clock comes straight from the port along a row of
# repeaters, up the channel and west along the band. The mux's core_clk pins hang on the same
# net.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]
lassign [instance_center $divider] divider_x divider_y
set length [expr {abs($divider_y - $port_y) + abs($port_x - $divider_x)}]
set dbu [$block getDbUnitsPerMicron]
set stages [expr {int(ceil($length / (60.0 * $dbu)))}]
set net $core_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= abs($divider_y - $port_y)} {
    set x $port_x
    set y [expr {$port_y + ($divider_y > $port_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$port_x + ($divider_x > $port_x ? 1 : -1) * ($along - abs($divider_y - $port_y))}]
    set y $divider_y
  }
  set repeater [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] csr_clock_branch_$stage]
  [$repeater findITerm A] connect $net
  set net [odb::dbNet_create $block csr_clock_branch_${stage}_out]
  $net setSigType CLOCK
  [$repeater findITerm Y] connect $net
  $repeater setLocation [expr {round($x)}] [expr {round($y)}]
  $repeater setPlacementStatus PLACED
}
[$divider findITerm CLK] connect $net
set branch_net [$net getName]
foreach iterm $mux_clock_pins {
  $iterm connect $net
}
puts "csr clock branch: $stages repeaters over [expr {$length / $dbu}] um"

# BALANCE
# The divider is a core_clk register like any other, so its clock may come no more than 100 ps
# before the latest register's, the partitions' included. Its branch waits until it comes at
# most 55 ps before the mean of the top's core flops at the slow corner. The csr flops then
# come about 130 ps after the core flops, which the timing repair of the paths between the two
# clocks allows for. The mux also passes core_clk in the functional mode as far as the timer can
# tell, through its third term, so the early edge of csr_clk follows the shift path there. That
# path waits until it reaches the mux with the divider's output.
estimate_parasitics -placement
set slow [[lindex [sta::scenes] 0] name]
set core_pins {}
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property $pin lib_pin_name] eq "CLK" && [incr count] % 8 == 0} {
    lappend core_pins $pin
  }
}
set csr_pins [all_registers -clock csr_clk -clock_pins]
set divider_pin [get_pins [$divider getName]/CLK]
set mux_pins [lmap iterm $mux_clock_pins {get_pins [$mux getName]/[[$iterm getMTerm] getName]}]
foreach iterm [$mux getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [lsearch $source_cells [$net getFirstDriverInst]] >= 0} {
    set divided_pin [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
  }
}
set source_location [list [expr {$divider_x / $dbu}] [expr {$divider_y / $dbu}]]
for {set round 0} {$round < 32} {incr round} {
  estimate_parasitics -placement
  set core [expr {[tcl::mathop::+ {*}[clock_mean core_clk $slow $core_pins]] / 2}]
  set func [expr {[tcl::mathop::+ {*}[clock_mean csr_clk $slow $csr_pins]] / 2}]
  set divider_clock [expr {[tcl::mathop::+ {*}[clock_arrival core_clk $slow $divider_pin]] / 2}]
  set shift [lindex [clock_arrival core_clk $slow [lindex $mux_pins 0]] 1]
  set divided [lindex [clock_arrival core_clk $slow $divided_pin] 1]
  puts [format "balance %d: core flops %.1f ps, divider %.1f ps, csr flops %.1f ps, at the mux %.1f ps from the divider and %.1f ps direct" \
    $round $core $divider_clock $func $divided $shift]
  if {$shift < $divided - 12} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $mux_pins -buffer_name csr_clock_shift_delay \
      -net_name csr_clock_shift_delay -location $source_location
  } elseif {$divider_clock < $core - 55} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $branch_net] -buffer_name csr_clock_delay \
      -net_name csr_clock_delay -location $source_location
  } else {
    break
  }
}
detailed_placement

# The csr clock's source and branch and the delays at the root stay as balanced. The divided
# clock meets core_clk in one term of the mux, where the timer infers a clock gating check that
# hold repair would otherwise pad inside the clock.
foreach inst [$block getInsts] {
  if {$inst in $source_cells || [regexp {^(csr_clock_|core_clock_delay)} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# PORT BUDGETS AFTER THE TREE
# The constraints count the port delays from the registers' mean clock arrival once the tree
# stands, so they are read again after the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

# TIMING REPAIR
# Setup at the slow corner, then hold at the fast one. Setup is repaired to 45 ps, above the
# configuration's goal of 41.4 ps at sign-off, since the repair stops at its margin.
repair_timing -setup -setup_margin 45
repair_hold 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_db $::env(STAGE_DIR)/cts.odb
report_layout $::env(STAGE_DIR)/report.txt
