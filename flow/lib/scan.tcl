proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan twin has SE and SI besides the flop's pins, which odb cannot swap in place, so each
# register is rebuilt under its own name with its connections, its place and its region group.
# Nets that are kept from repair are let go for the swap and kept again. Macros with timing
# checks count as registers too, and are left alone.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    if {![regsub {^DFFHQNx([0-9])_} $old_master {SDFHx\1_} new_master]} {
      error "register $name is a $old_master, which has no scan twin"
    }
    set master [$db findMaster $new_master]
    if {$master eq "NULL"} {
      error "no cell $new_master for register $name"
    }
    set connections {}
    set held {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
        if {[$net isDoNotTouch]} {
          lappend held $net
          $net setDoNotTouch 0
        }
      }
    }
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    foreach net $held {
      $net setDoNotTouch 1
    }
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    lappend swapped $inst
  }
  return $swapped
}

# The net that a flop's clock comes from: its clock pin's net, or the clock net ahead of the
# clock gate that drives it.
proc clock_root_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  return $net
}

proc scan_flops_on {flops clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set result {}
  foreach inst $flops {
    if {[clock_root_net $inst] eq $net} {
      lappend result $inst
    }
  }
  return $result
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The flops on the free clock first, then those behind each gate in turn, each group in
# serpentine order. Only the links between groups then cross branches of the clock tree.
proc order_by_clock_branch {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  set free {}
  set gated {}
  dict for {net members} $groups {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated [list [[$driver getInst] getName] $members]
    } else {
      set free [concat $free $members]
    }
  }
  set order [order_by_location $free]
  foreach item [lsort -dictionary -index 0 $gated] {
    set order [concat $order [order_by_location [lindex $item 1]]]
  }
  return $order
}

# Serpentine through vertical strips from the north end of the westmost one. The strip width
# balances the runs along the strips against the steps across them, and an even count ends the
# order in the north too.
proc order_by_location {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach inst $insts {
    lassign [instance_center $inst] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set width [expr {max($x_max - $x_min, $dbu)}]
  set height [expr {max($y_max - $y_min, $dbu)}]
  set pitch [expr {sqrt(2.0 * $width * $height / [llength $insts])}]
  set strips [expr {max(2, 2 * int(round($width / $pitch / 2)))}]
  set keyed {}
  foreach inst $insts {
    lassign [instance_center $inst] x y
    set strip [expr {min($strips - 1, int(($x - $x_min) * $strips / $width))}]
    if {$strip % 2 == 0} {
      set key [expr {-$y}]
    } else {
      set key $y
    }
    lappend keyed [list $strip $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A synchronizer's first stage at the end of a chain moves back behind the last other flop.
proc keep_synchronizers_off_end {order} {
  set tail {}
  while {[llength $order] > 0 && [string match *stage1* [[lindex $order end] getName]]} {
    set tail [linsert $tail 0 [lindex $order end]]
    set order [lrange $order 0 end-1]
  }
  if {[llength $tail] == 0} {
    return $order
  }
  set last [lindex $order end]
  return [concat [lrange $order 0 end-1] $tail [list $last]]
}

proc untie_port {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach pin [$input getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $input
      }
    }
  }
  return $net
}

# A net that is kept from repair takes the new pin all the same.
proc connect_kept {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# QN drives the next flop's SI, so the data inverts at every stage. The last QN reaches the
# output port through a buffer, since it keeps its functional loads.
proc stitch_chain {order scan_in scan_out buffer_master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  foreach inst $order {
    connect_kept [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  set out_net [untie_port $scan_out]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master [string map {\[ _ \] {}} $scan_out]_driver]
  connect_kept [$buffer findITerm A] $net
  [$buffer findITerm Y] connect $out_net
  lassign [instance_center [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc join_common_group {inst members} {
  set group [[lindex $members 0] getGroup]
  if {$group eq "NULL"} {
    return
  }
  foreach member $members {
    if {[$member getGroup] ne $group} {
      return
    }
  }
  $group addInst $inst
}

# Leaves over runs of neighbouring flops in chain order, branches over runs of leaves, and one
# root. A buffer whose loads all lie in one region joins it. Timing-driven placement and repair
# keep these buffers. Their nets end in _out, because a netlist can't give a cell and a wire
# the same name.
proc build_enable_tree {port order leaf_size branch_size leaf_master branch_master root_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set db [ord::get_db]
  set root [odb::dbInst_create $block [$db findMaster $root_master] ${port}_root]
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block ${port}_root_out]
  [$root findITerm Y] connect $root_net

  set leaves {}
  for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
    set index [llength $leaves]
    set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] ${port}_leaf_$index]
    set net [odb::dbNet_create $block ${port}_leaf_${index}_out]
    [$leaf findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    set sinks [lrange $order $first [expr {$first + $leaf_size - 1}]]
    foreach inst $sinks {
      [$inst findITerm SE] connect $net
      lassign [instance_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    join_common_group $leaf $sinks
    lappend leaves $leaf
  }

  set branches {}
  for {set first 0} {$first < [llength $leaves]} {incr first $branch_size} {
    set index [llength $branches]
    set branch [odb::dbInst_create $block [$db findMaster $branch_master] ${port}_branch_$index]
    [$branch findITerm A] connect $root_net
    set net [odb::dbNet_create $block ${port}_branch_${index}_out]
    [$branch findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    set group [lrange $leaves $first [expr {$first + $branch_size - 1}]]
    foreach leaf $group {
      [$leaf findITerm A] connect $net
      lassign [instance_center $leaf] x y
      incr sum_x $x
      incr sum_y $y
    }
    $branch setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    join_common_group $branch $group
    lappend branches $branch
  }

  set sum_x 0
  set sum_y 0
  foreach branch $branches {
    lassign [instance_center $branch] x y
    incr sum_x $x
    incr sum_y $y
  }
  $root setLocation [expr {$sum_x / [llength $branches]}] [expr {$sum_y / [llength $branches]}]
  foreach inst [concat [list $root] $branches $leaves] {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  return [list [llength $leaves] [llength $branches]]
}

proc write_chains {file chains} {
  set channel [open $file w]
  foreach {name clock scan_in scan_out order} $chains {
    puts $channel "chain $name clock $clock in $scan_in out $scan_out length [llength $order]"
  }
  foreach {name clock scan_in scan_out order} $chains {
    set position 0
    foreach inst $order {
      puts $channel "$name $position [string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $channel
}
