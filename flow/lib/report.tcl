proc instance_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc report_worst_paths {channel count} {
  puts $channel [format "%-8s %-5s %-40s %-40s %s" slack depth start end cells]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        lappend cells [get_property [$pin instance] ref_name]
      }
    }
    set depth [llength $cells]
    if {![get_property [get_property $path_end startpoint] is_port]} {
      incr depth -1
    }
    puts $channel [format "%-8.1f %-5d %-40s %-40s %s" [get_property $path_end slack] \
      $depth $start $end [join $cells " "]]
  }
}

# The early and late arrival of a clock's rising edge at a pin, or nothing where it does not reach.
proc clock_arrival {clock scene pin} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Each register's arrival is taken midway between its early and late edge, as the port budgets
# take it. The insertion is the latest late edge, and the skew is the spread of the midway
# arrivals.
proc clock_spread {clock scene pins} {
  set latest 0.0
  set first 1e9
  set last -1e9
  set first_pin {}
  set last_pin {}
  foreach pin $pins {
    set arrival [clock_arrival $clock $scene $pin]
    if {$arrival eq {}} {
      continue
    }
    lassign $arrival early late
    set middle [expr {($early + $late) / 2}]
    set latest [expr {max($latest, $late)}]
    if {$middle < $first} {
      set first $middle
      set first_pin [get_full_name $pin]
    }
    if {$middle > $last} {
      set last $middle
      set last_pin [get_full_name $pin]
    }
  }
  return [list $latest [expr {$last - $first}] $first_pin $last_pin]
}

# The mean early and mean late arrival over the pins that the clock reaches.
proc clock_mean {clock scene pins} {
  set early 0.0
  set late 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $clock $scene $pin]
    if {$arrival ne {}} {
      set early [expr {$early + [lindex $arrival 0]}]
      set late [expr {$late + [lindex $arrival 1]}]
      incr count
    }
  }
  set count [expr {max($count, 1)}]
  return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# Registers that divide a clock drive a generated clock's source gate through inverters or
# buffers. Their own clock comes early by design, so they stand apart from the registers that
# the tree balances.
proc clock_source_registers {} {
  set registers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        continue
      }
      set gate [sta::sta_to_db_inst [get_cells -of_objects $source]]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        while {[$iterm isInputSignal] && $net ne "NULL"} {
          set driver [$net getFirstDriverInst]
          if {$driver eq "NULL"} {
            break
          }
          if {[$driver findITerm CLK] ne "NULL"} {
            dict set registers [$driver getName] 1
            break
          }
          if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
            break
          }
          set net [[$driver findITerm A] getNet]
        }
      }
    }
  }
  return $registers
}

proc report_layout {file {figures {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set fillers 0
  set blocks 0
  set block_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + [instance_area $inst]}]
    } elseif {$type eq "CORE_SPACER"} {
      incr fillers
    } elseif {[string match BLOCK* $type]} {
      incr blocks
      set block_area [expr {$block_area + [instance_area $inst]}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + [instance_area $inst]}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  # Scenes are named MODE_CORNER where there are several modes. The clocks are reported in the
  # main mode, whose slow scene comes first.
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [lindex $scenes 0]
  set main $scenes
  if {[regexp {^(.+)_[^_]+$} $slow -> mode]} {
    set main [lsearch -all -inline -glob $scenes ${mode}_*]
  }
  set fast [lindex $main end]

  set channel [open $file w]
  puts $channel [format "core_um2 %.1f" $core_area]
  if {$blocks > 0} {
    puts $channel [format "blocks %d" $blocks]
    puts $channel [format "block_area_um2 %.1f" $block_area]
  }
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "taps %d" $taps]
  if {$fillers > 0} {
    puts $channel [format "fillers %d" $fillers]
  }
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $block_area)}]]
  puts $channel [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  foreach {name value} $figures {
    puts $channel "$name $value"
  }
  puts $channel [format "registers %d" [llength [all_registers -cells]]]
  set sources [clock_source_registers]
  if {[dict size $sources] > 0} {
    puts $channel "clock_source_registers [dict keys $sources]"
  }
  puts $channel "corners $scenes"
  set setup_wns 1e9
  set setup_tns 0.0
  set hold_wns 1e9
  set hold_tns 0.0
  foreach scene $scenes {
    set setup_wns [expr {min($setup_wns, [sta::worst_slack -max -scene $scene])}]
    set setup_tns [expr {min($setup_tns, [sta::total_negative_slack -max -scene $scene])}]
    set hold_wns [expr {min($hold_wns, [sta::worst_slack -min -scene $scene])}]
    set hold_tns [expr {min($hold_tns, [sta::total_negative_slack -min -scene $scene])}]
  }
  puts $channel [format "setup_wns_ps %.1f" $setup_wns]
  puts $channel [format "setup_tns_ps %.1f" $setup_tns]
  puts $channel [format "hold_wns_ps %.1f" $hold_wns]
  puts $channel [format "hold_tns_ps %.1f" $hold_tns]
  if {[llength $main] < [llength $scenes]} {
    foreach scene $scenes {
      puts $channel [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
      puts $channel [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # The clock pins of macros stand apart, each kind with its earliest and latest edge: a
    # partition's registers lie behind its own insertion, which its own report gives.
    set pins {}
    set block_pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        dict lappend block_pins [[$inst getMaster] getName] $pin
      } elseif {![dict exists $sources [$inst getName]]} {
        lappend pins $pin
      }
    }
    if {![get_property $clock is_propagated] || [llength $pins] == 0} {
      continue
    }
    foreach scene [lsort -unique [list $slow $fast]] {
      lassign [clock_spread $name $scene $pins] insertion skew earliest latest
      puts $channel [format "%s_%s_insertion_ps %.1f" $name $scene $insertion]
      puts $channel [format "%s_%s_skew_ps %.1f" $name $scene $skew]
      puts $channel [format "%s_%s_skew_from %s to %s" $name $scene $earliest $latest]
      foreach master [dict keys $block_pins] {
        set early 1e9
        set late 0.0
        foreach pin [dict get $block_pins $master] {
          set arrival [clock_arrival $name $scene $pin]
          if {$arrival eq {}} {
            continue
          }
          lassign $arrival pin_early pin_late
          set early [expr {min($early, $pin_early)}]
          set late [expr {max($late, $pin_late)}]
        }
        puts $channel [format "%s_%s_%s_pins_ps %.1f %.1f" $name $scene $master $early $late]
      }
    }
  }
  puts $channel ""
  report_worst_paths $channel 20
  close $channel
}
