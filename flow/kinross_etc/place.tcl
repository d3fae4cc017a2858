source [file dirname [info script]]/setup.tcl
source $flow_lib/scan.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# PORT STRIP
# The rows under the partitions are kept for the TSV port buffers, which come after global
# placement.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set tsv_ports {}
set strip_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "etc_channel"} {
    continue
  }
  set box [$inst getBBox]
  lappend strip_blockages [odb::dbBlockage_create $block [$box xMin] 0 [$box xMax] [$box yMin]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && ![$net isSpecial]
        && [[$iterm getBBox] yMin] == [$box yMin] && ![dict exists $clock_ports [[lindex [$net getBTerms] 0] getName]]} {
      lappend tsv_ports [lindex [$net getBTerms] 0]
    }
  }
}

# GLOBAL PLACEMENT
# Half density, since the band beside the two central conflict tables routes only with room.
global_placement -timing_driven -density 0.5

foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}

# WEIGHT BUS
# The floorplan fixed the bus's cells in their columns and kept their nets from buffers. They
# are legalized with the rest from here on. The legalizer takes soft blockages for hard ones,
# so those that kept the strips and lanes free for the bus go now.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [[$blockage getBBox] yMin] == 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
}

# The hops between the strips stay as the floorplan built them: a strong driver and a repeater in
# the middle channel carry every bit within the slew limit, and a buffer added in a hop over a
# partition finds no row there and goes down into the port strip and back.
set bus_nets {}
foreach inst [$block getInsts] {
  if {![string match weight_repeater* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL"} {
      $net setDoNotTouch 1
      dict set bus_nets [$net getName] 1
    }
  }
}
puts "weight bus: [dict size $bus_nets] hop nets kept from repair"

# The inverter that drives each bit's first hop keeps the repeaters' drive that the floorplan
# gave it. Repair had sized it up to INVx11, which the west flop could not drive, and put a
# buffer in front: 1,032 cells and 1.7 mW of the workload's power (sign-off run 45) on a path
# with 530 ps of slack.
set hop_drivers 0
foreach inst [$block getInsts] {
  if {![string match weight_repeater* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match weight_repeater* [[$driver getInst] getName]]} {
    [$driver getInst] setDoNotTouch 1
    incr hop_drivers
  }
}
puts "weight bus: $hop_drivers first-hop drivers kept at their size"

# SCAN ENABLE TREE
# Leaves over runs of neighbouring scan flops, taken in a serpentine through the whole core.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] eq "NULL"} {
    lappend scan_flops $inst
  }
}
# The clock gates whose test pin is on scan_en join the tree after the flops.
set scan_en_net [[$block findBTerm scan_en] getNet]
set gates {}
foreach gate [clock_gates] {
  if {[[$gate findITerm SE] getNet] eq $scan_en_net} {
    [$gate findITerm SE] disconnect
    lappend gates $gate
  }
}
lassign [build_enable_tree scan_en [concat [order_by_location $scan_flops] $gates] 24 16 BUFx4f_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R] leaves branches
puts "scan enable tree: 1 root, $branches branches, $leaves leaves"

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "etc_channel"} {
    lappend partitions [list [$inst getName] $inst]
  }
}

# PORT BUFFERS AND REPAIR
# Ports under case analysis keep their loads through port buffering and repair, so scan_en and
# scan_mode are let go for these steps and held again after: scan_mode alone runs to every
# partition and the csr clock mux. Each TSV port's buffer moves next to its pin, in the strip's
# lowest row.
foreach mode $timing_modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
set_mode [lindex $timing_modes 0]
# BUFFERS ON THE SPREAD PLACEMENT
# Timing-driven placement buffers the nets while the cells still overlap and against the
# unbuffered netlist's timing, 1.9 ns short, and keeps those buffers (11,322 of them at run 39).
# They come out, and repair works again from the drivers' and loads' places: 1,500 fewer cells
# and a better slack (record cell_counts). They come out ahead of the port buffers, since
# buffer_ports passes over a port whose net already drives one buffer, and 70 to 81 inputs lost
# their port buffer with the placement buffer behind them (runs 45 and 47).
set placement_buffers {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    lappend placement_buffers [$inst getName]
  }
}
puts "placement buffers removed: [llength $placement_buffers]"
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}
estimate_parasitics -placement
buffer_ports
set tsv_buffers 0
foreach port $tsv_ports {
  set box [$port getBBox]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] 0
      incr tsv_buffers
    }
  }
}
if {$tsv_buffers != [llength $tsv_ports]} {
  error "[llength $tsv_ports] TSV ports, but $tsv_buffers port buffers"
}
puts "TSV ports: [llength $tsv_ports], each with its buffer"
# Port buffers stay through both repairs: sign-off asks for one at every port that switches.
set_opt_config -keep_port_buffers 1
repair_design
read_mode_constraints $timing_modes $::env(SDC_FILE)
estimate_parasitics -placement
# Sizing only, under ideal clocks. In run 80 the buffer phase rebuilt thousands of nets for 21
# ends that sizing had left up to 64 ps short, and those buffers cost the top about 0.7 mW. The
# clock stage repairs setup again, buffers included, with the tree's real arrivals.
repair_timing -setup -setup_margin 10 -sequence size,swap,remap,vt_swap

# Inputs whose net reaches anything but one buffer, for the record; the clocks and the two test
# pins, which hold their loads, aside.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" ||
      [$bterm getName] in {scan_en scan_mode} || [string match *clk* [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  set first [expr {[llength $loads] ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
  if {[llength $loads] != 1 || ![string match BUF* $first]} {
    lappend unbuffered [$bterm getName]
  }
}
puts "inputs without a port buffer: [llength $unbuffered] [lrange $unbuffered 0 9]"

# LEGALIZATION
detailed_placement
check_placement
global_connect

# BAND USE
# Utilization of the top band above each partition, with the SRAMs taken out of its area.
set band_figures {}
set core_top [[$block getCoreArea] yMax]
foreach item [lsort -index 0 $partitions] {
  lassign $item name partition
  set box [$partition getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMax]
  set free [expr {double($right - $left) * ($core_top - $bottom)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set dx [expr {min($right, [$cell xMax]) - max($left, [$cell xMin])}]
    set dy [expr {min($core_top, [$cell yMax]) - max($bottom, [$cell yMin])}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
      set free [expr {$free - double($dx) * $dy}]
    } else {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  lappend band_figures band_${name}_pct [format %.1f [expr {100.0 * $used / $free}]]
}

estimate_parasitics -placement
write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/placed.def
report_layout $::env(STAGE_DIR)/report.txt $band_figures
