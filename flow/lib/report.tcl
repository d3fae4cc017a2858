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

# Each register's arrival is taken midway between its early and late edge, as the port budgets
# take it. The insertion is the latest late edge, and the skew is the spread of the midway
# arrivals.
proc clock_spread {clock scene pins} {
  set head "($clock ^) r "
  set latest 0.0
  set first 1e9
  set last -1e9
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    set middle [expr {($early + $late) / 2}]
    set latest [expr {max($latest, $late)}]
    set first [expr {min($first, $middle)}]
    set last [expr {max($last, $middle)}]
  }
  return [list $latest [expr {$last - $first}]]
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
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [lindex $scenes 0]
  set fast [lindex $scenes end]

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
  puts $channel "corners $scenes"
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max -scene $slow]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -scene $slow]]
  puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min -scene $fast]]
  puts $channel [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -scene $fast]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
      continue
    }
    foreach scene [lsort -unique [list $slow $fast]] {
      lassign [clock_spread $name $scene [all_registers -clock $name -clock_pins]] insertion skew
      puts $channel [format "%s_%s_insertion_ps %.1f" $name $scene $insertion]
      puts $channel [format "%s_%s_skew_ps %.1f" $name $scene $skew]
    }
  }
  puts $channel ""
  report_worst_paths $channel 20
  close $channel
}
