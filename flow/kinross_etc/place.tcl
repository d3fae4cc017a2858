source [file dirname [info script]]/setup.tcl
source $flow_lib/scan.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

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

# SCAN ENABLE TREE
# Leaves over runs of neighbouring scan flops, taken in a serpentine through the whole core.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] eq "NULL"} {
    lappend scan_flops $inst
  }
}
lassign [build_enable_tree scan_en [order_by_location $scan_flops] 24 16 BUFx4f_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R] leaves branches
puts "scan enable tree: 1 root, $branches branches, $leaves leaves"

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "etc_channel"} {
    lappend partitions [list [$inst getName] $inst]
  }
}

# PORT BUFFERS AND REPAIR
# The TSV ports lie on the partitions' own pins at the south edge, so their nets take no buffer:
# the one that the port buffering puts there goes again, and the nets are kept from repair.
set tsv_pins {}
foreach item $partitions {
  foreach iterm [[lindex $item 1] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && ![$net isSpecial] && [[$iterm getBBox] yMin] == 0} {
      lappend tsv_pins $iterm
    }
  }
}
estimate_parasitics -placement
buffer_ports
set tsv_buffers {}
foreach iterm $tsv_pins {
  foreach pin [[$iterm getNet] getITerms] {
    set inst [$pin getInst]
    if {$inst ne [$iterm getInst] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend tsv_buffers [$inst getName]
    }
  }
}
if {[llength $tsv_buffers] > 0} {
  remove_buffers {*}$tsv_buffers
}
foreach iterm $tsv_pins {
  [$iterm getNet] setDoNotTouch 1
  if {[llength [[$iterm getNet] getBTerms]] != 1 || [[$iterm getNet] getITermCount] != 1} {
    error "TSV pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not reach its port alone"
  }
}
puts "TSV ports: [llength $tsv_pins], port buffers taken off: [llength $tsv_buffers]"
repair_design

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
