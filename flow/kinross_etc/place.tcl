source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M2-M7

# WEIGHT BUS
# Each bit runs straight across at the height of its pins: the cells ahead of its first repeater
# in the west strip, the repeaters in the channel lanes, the cells behind the last one in the
# east strip. Its nets keep their cells through global placement.
proc weight_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set chain {}
  while {[llength $chain] == 0 || [llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    lappend chain $net $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      break
    }
  }
  return [concat $chain [list $net]]
}

set weight_ports {}
foreach port [get_ports wbc_in_*] {
  lappend weight_ports [get_full_name $port]
}
foreach port $weight_ports {
  foreach {net inst} [weight_chain $port] {
    $net setDoNotTouch 1
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# Weight bus columns: end strips and channel centres
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "etc_channel"} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partition_boxes {}
foreach item [lsort -index 0 $partitions] {
  lappend partition_boxes [[lindex $item 1] getBBox]
}
set core [$block getCoreArea]
set columns [list [expr {([$core xMin] + [[lindex $partition_boxes 0] xMin]) / 2}]]
foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
  lappend columns [expr {([$left xMax] + [$right xMin]) / 2}]
}
lappend columns [expr {([[lindex $partition_boxes end] xMax] + [$core xMax]) / 2}]

# Weight bus cells
foreach port $weight_ports {
  set chain [weight_chain $port]
  if {[lindex $chain end] eq "NULL" || [llength [[lindex $chain end] getBTerms]] == 0} {
    error "the weight bus from $port branches or ends before it reaches an output"
  }
  set west_y [[[$block findBTerm $port] getBBox] yMin]
  set east_y [[[lindex [[lindex $chain end] getBTerms] 0] getBBox] yMin]
  set column 0
  foreach {net inst} $chain {
    $net setDoNotTouch 0
    if {$inst eq ""} {
      continue
    }
    if {[string match weight_repeater* [$inst getName]]} {
      incr column
      $inst setLocation [lindex $columns $column] $west_y
    } elseif {$column == 0} {
      $inst setLocation [lindex $columns 0] $west_y
    } elseif {$column == [llength $columns] - 2} {
      $inst setLocation [lindex $columns end] $east_y
    }
  }
}

# PORT BUFFERS AND REPAIR
# The TSV ports lie on the partitions' own pins, so their nets take no buffer.
foreach item $partitions {
  foreach iterm [[lindex $item 1] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
buffer_ports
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
