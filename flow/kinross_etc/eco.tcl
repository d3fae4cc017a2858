set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# START
# Every cell of the routed top is locked in place and kept from repair, so that only the copied
# gates, the new cells and their buffers move. Fillers come out for the new cells and go back in
# after routing.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental

# EDIT LIST
# Each line names a gate of the resynthesis and its connections: a new net, an output pin of a
# register in the layout, a port, or what drives a port now.
proc layout_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      lassign $reference kind inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no register $inst_name in the layout"
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[string map {. _ $ _ / _} $inst_name]_$pin_name]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      return $net
    }
    driver {
      # The new cell takes the place of the buffer that synthesis put ahead of the port. The
      # port buffers that the flow added after it stay, so that the port keeps its drive.
      set port [lindex $reference 1]
      set net [[$block findBTerm $port] getNet]
      while 1 {
        set source {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set source $iterm
          }
        }
        if {$source eq {}} {
          error "$port: no driver"
        }
        set inst [$source getInst]
        if {![string match output* [$inst getName]]} {
          break
        }
        set net [[$inst findITerm A] getNet]
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "$port: [$inst getName] is no buffer"
      }
      set ::splice_output($port) [$net getName]
      $source disconnect
      lappend ::freed_drivers [$inst getName]
      return [[$inst findITerm A] getNet]
    }
    default {
      error "unknown reference $reference"
    }
  }
}

set new_cells {}
set new_cell_names {}
set touched_nets {}
set ::freed_drivers {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      lappend new_cell_names $name
    }
    input {
      lassign $line kind name pin reference
      set net [layout_net $reference]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched_nets [$net getName] 1
    }
    output {
      lassign $line kind name pin net_name
      set net [layout_net [list net $net_name]]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched_nets $net_name 1
    }
    port {
      # The cone's last gate drives the port's net, and the old driver is left to the sweep.
      lassign $line kind port reference
      if {[lindex $reference 0] ne "net"} {
        error "$port: a port driven straight from the layout is not handled"
      }
      set port_net [[$block findBTerm $port] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ::freed_drivers [[$iterm getInst] getName]
          $iterm disconnect
        }
      }
      set cone_net [layout_net $reference]
      foreach iterm [$cone_net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbNet_destroy $cone_net
      dict unset touched_nets [lindex $reference 1]
      dict set touched_nets [$port_net getName] 1
    }
    cell_output {
      lassign $line kind name pin port
      set net [$block findNet $::splice_output($port)]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched_nets [$net getName] 1
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $edits

# SWEEP
# Gates that now drive nothing go, and so on back through their inputs. Registers, macros and
# the partitions stay.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set removed_cells {}
set freed_drivers $::freed_drivers
while {[llength $freed_drivers] > 0} {
  set inst [$block findInst [lindex $freed_drivers 0]]
  set freed_drivers [lrange $freed_drivers 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![drives_nothing $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched_nets [$net getName] 1
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      foreach source [$net getITerms] {
        if {[$source isOutputSignal]} {
          lappend freed_drivers [[$source getInst] getName]
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# PLACEMENT
# Each new cell starts at the mean of the cells and ports that it connects to, twice over so that
# gates between new gates follow, and is legalized with every other cell locked.
proc connection_centre {inst} {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach round {1 2} {
  foreach inst $new_cells {
    set centre [connection_centre $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

proc lock_start_cells {start_cells} {
  set block [ord::get_db_block]
  dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {start_cells} {
  set block [ord::get_db_block]
  dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

lock_start_cells $start_cells
detailed_placement
global_connect

# TIMING REPAIR AND ROUTING
# Unchanged cells keep their sizes and unchanged nets their buffers, so repair works on the new
# gates and the nets that they touch. The gate delays csr_clk_out, which every AXI4-Lite output is
# timed against, so the nets of those ports take hold buffers too. The first round times on the
# extraction of release 1.0, the second on that of the first round's wires.
# Their nets back to the registers that launch them are open to repair.
set repair_nets $touched_nets
set cone_nets {}
foreach pattern $::env(ECO_REPAIR_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend cone_nets [$bterm getNet]
    }
  }
}
while {[llength $cone_nets] > 0} {
  set net [lindex $cone_nets 0]
  set cone_nets [lrange $cone_nets 1 end]
  if {[dict exists $repair_nets [$net getName]] && [llength [$net getBTerms]] == 0} {
    continue
  }
  dict set repair_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
        lappend cone_nets [$input getNet]
      }
    }
  }
}

proc repair_new_logic {start_cells start_nets repair_nets margin} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![dict exists $repair_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  lock_start_cells $start_cells
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $margin
  detailed_placement
  global_connect
  release_start_cells $start_cells
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Nets that gained or lost a pin lose their wires and are routed again, as are the nets of every
# cell that the ECO added.
proc route_changed_nets {start_cells changed_nets drc_file} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file
  return $changed_nets
}

read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)
report_checks -path_delay min -through [get_pins -of_objects [get_cells $new_cell_names]] -group_path_count 5 \
  > $::env(STAGE_DIR)/hold_before.txt
repair_new_logic $start_cells $start_nets $repair_nets 10
set touched_nets [route_changed_nets $start_cells $touched_nets $::env(STAGE_DIR)/drc_first.rpt]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_DIR)/first.spef
read_spef $::env(STAGE_DIR)/first.spef
report_checks -path_delay min -group_path_count 5 -slack_max 10 > $::env(STAGE_DIR)/hold_first.txt
global_route -start_incremental
repair_new_logic $start_cells $start_nets $repair_nets 10
set touched_nets [route_changed_nets $start_cells $touched_nets $::env(STAGE_DIR)/drc.rpt]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(STAGE_DIR)/eco.odb

# RECORD
set record [open $::env(STAGE_DIR)/changes.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
foreach name $removed_cells {
  puts $record "removed $name"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $record "rerouted $name"
}
puts $record "cells_added $added"
puts $record "cells_removed [llength $removed_cells]"
puts $record "nets_rerouted [dict size $touched_nets]"
close $record
estimate_parasitics -global_routing
report_layout $::env(STAGE_DIR)/report.txt
