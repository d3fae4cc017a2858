# EDIT LIST
# Each line of an edit list names a gate or register of the resynthesis and its connections: a new
# net, an output pin of a register in the layout, a port, a clock, or what drives a port now.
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
      if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[string map {. _ $ _ / _ \\ _ [ _ ] _} $inst_name]_$pin_name]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      return $net
    }
    buffered_port {
      # An input port's loads sit behind the buffer that the flow put at the port.
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match input* [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              return [$output getNet]
            }
          }
        }
      }
      return $net
    }
    constant {
      # A constant input takes a tie cell of its own beside the gate, as synthesis would.
      set master [[ord::get_db] findMaster [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set name eco_tie_[incr ::eco_ties]
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block eco_net_$name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      lappend ::eco_new_cells $inst
      lappend ::eco_new_cell_names $name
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

# The database keeps bus indices in instance names escaped, as DEF writes them.
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

# The net that a register's output reaches through the one inverter that it drives, apart from
# the scan chain.
proc spliced_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind inst_name pin_name
  if {$kind ne "after_inverter"} {
    error "unknown net for a gate: $reference"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no register $inst_name in the layout"
  }
  set loads {}
  foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "$inst_name/$pin_name does not drive exactly one cell"
  }
  set inverter [[lindex $loads 0] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "$inst_name/$pin_name does not drive an inverter"
  }
  foreach iterm [$inverter getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "the inverter after $inst_name/$pin_name drives nothing"
}

# Applies an edit list. The new cells and their names are left in ::eco_new_cells and
# ::eco_new_cell_names, the nets that gained or lost a pin in ::eco_touched_nets, the cells that
# lost their loads in ::freed_drivers, and the clock pins of new registers in ::eco_clock_pins.
proc apply_edits {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::eco_new_cells {}
  set ::eco_new_cell_names {}
  set ::eco_touched_nets {}
  set ::eco_clock_pins {}
  set ::freed_drivers {}
  set edits [open $file]
  while {[gets $edits line] >= 0} {
    switch [lindex $line 0] {
      rename {
        # A register that the change keeps takes its name in the resynthesis.
        lassign $line kind old_name new_name
        set inst [$block findInst $old_name]
        if {$inst eq "NULL"} {
          error "no register $old_name in the layout"
        }
        $inst rename [database_name $new_name]
      }
      cell {
        lassign $line kind name master_name
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master [database_name $name]]
        lappend ::eco_new_cells $inst
        lappend ::eco_new_cell_names [database_name $name]
      }
      input {
        lassign $line kind name pin reference
        set net [layout_net $reference]
        [[$block findInst $name] findITerm $pin] connect $net
        dict set ::eco_touched_nets [$net getName] 1
      }
      output {
        lassign $line kind name pin net_name
        set net [layout_net [list net $net_name]]
        [[$block findInst $name] findITerm $pin] connect $net
        dict set ::eco_touched_nets $net_name 1
      }
      register {
        # An input of a register in the layout leaves its old cone for the new one, and the old
        # cone's driver is left to the sweep.
        lassign $line kind name pin reference
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "no register $name in the layout"
        }
        set iterm [$inst findITerm $pin]
        set old_net [$iterm getNet]
        if {$old_net ne "NULL"} {
          foreach source [$old_net getITerms] {
            if {[$source isOutputSignal]} {
              lappend ::freed_drivers [[$source getInst] getName]
            }
          }
          dict set ::eco_touched_nets [$old_net getName] 1
          $iterm disconnect
        }
        set net [layout_net $reference]
        $iterm connect $net
        dict set ::eco_touched_nets [$net getName] 1
      }
      gate {
        # A gate put into a net of the layout: every load of the net moves to the gate's output.
        lassign $line kind name master_name net_reference in_pin other_pin other_reference out_pin
        set net [spliced_net $net_reference]
        set inst [odb::dbInst_create $block [$db findMaster $master_name] [database_name $name]]
        lappend ::eco_new_cells $inst
        lappend ::eco_new_cell_names [database_name $name]
        set gated [odb::dbNet_create $block eco_net_$name]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $gated
          }
        }
        [$inst findITerm $in_pin] connect $net
        [$inst findITerm $other_pin] connect [layout_net $other_reference]
        [$inst findITerm $out_pin] connect $gated
        dict set ::eco_touched_nets [$net getName] 1
        dict set ::eco_touched_nets [$gated getName] 1
      }
      clock {
        # Joined to a leaf of the tree once the register is placed
        lassign $line kind name pin port
        lappend ::eco_clock_pins [list $name $pin $port]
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
        dict unset ::eco_touched_nets [lindex $reference 1]
        dict set ::eco_touched_nets [$port_net getName] 1
      }
      cell_output {
        lassign $line kind name pin port
        set net [$block findNet $::splice_output($port)]
        [[$block findInst $name] findITerm $pin] connect $net
        dict set ::eco_touched_nets [$net getName] 1
      }
      default {
        error "unknown edit: $line"
      }
    }
  }
  close $edits
}

# SWEEP
# Gates that now drive nothing go, and so on back through their inputs. Registers, macros and
# the partitions stay. Returns the names of the cells removed.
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

proc sweep_freed_drivers {} {
  set block [ord::get_db_block]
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
      dict set ::eco_touched_nets [$net getName] 1
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            lappend freed_drivers [[$source getInst] getName]
          }
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  return $removed_cells
}

# PLACEMENT
# Each new cell starts at the mean of the cells and ports that it connects to, twice over so that
# gates between new gates follow.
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

proc place_new_cells {new_cells} {
  foreach round {1 2} {
    foreach inst $new_cells {
      set centre [connection_centre $inst]
      if {$centre ne {}} {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
}

# CLOCK PINS OF NEW REGISTERS
# Each new register joins the leaf net of its clock's tree that clocks the nearest register, so it
# takes that leaf's arrival and the tree keeps its cells.
proc clock_leaf_nets {port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set leaves [$net getName] 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $leaves]
}

proc connect_clock_pins {clock_pins} {
  set block [ord::get_db_block]
  set leaves_of {}
  foreach clock_pin $clock_pins {
    lassign $clock_pin name pin port
    if {![dict exists $leaves_of $port]} {
      dict set leaves_of $port [clock_leaf_nets $port]
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best {}
    set best_distance {}
    foreach leaf [dict get $leaves_of $port] {
      foreach sink [[$block findNet $leaf] getITerms] {
        set sink_inst [$sink getInst]
        if {![$sink isInputSignal] || $sink_inst eq $inst || ![[$sink_inst getMaster] isSequential]} {
          continue
        }
        lassign [$sink_inst getLocation] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      error "no leaf of $port's tree for $name"
    }
    [$inst findITerm $pin] connect [$block findNet $best]
    dict set ::eco_touched_nets $best 1
    puts "clock of $name from $best"
  }
}

# LOCKS
# Unchanged cells are locked around each legalization, and take back their status after it.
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

# The nets of the given ports back to the registers that launch them.
proc port_cone_nets {patterns repair_nets} {
  set block [ord::get_db_block]
  set cone_nets {}
  foreach pattern $patterns {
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
  return $repair_nets
}

# TIMING REPAIR
# Unchanged cells keep their sizes and unchanged nets their buffers, so repair works on the new
# gates and the nets that they touch.
proc repair_new_logic {start_cells start_nets repair_nets margin {after_repair {}}} {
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
  if {$after_repair ne {}} {
    uplevel #0 $after_repair
  }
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

# ROUTING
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

# RECORD
proc write_changes {file start_cells removed_cells touched_nets} {
  set block [ord::get_db_block]
  set record [open $file w]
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
}
