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

proc report_layout {file {figures {}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set taps 0
  set tap_area 0.0
  set blocks 0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE_WELLTAP"} {
      incr taps
      set tap_area [expr {$tap_area + [instance_area $inst]}]
    } elseif {[string match BLOCK* $type]} {
      incr blocks
      set block_area [expr {$block_area + [instance_area $inst]}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + [instance_area $inst]}]
    }
  }
  set channel [open $file w]
  puts $channel [format "core_um2 %.1f" $core_area]
  if {$blocks > 0} {
    puts $channel [format "blocks %d" $blocks]
    puts $channel [format "block_area_um2 %.1f" $block_area]
  }
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "taps %d" $taps]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $block_area)}]]
  foreach {name value} $figures {
    puts $channel "$name $value"
  }
  puts $channel [format "registers %d" [llength [all_registers -cells]]]
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel ""
  report_worst_paths $channel 20
  close $channel
}
