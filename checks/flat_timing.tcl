set corner $::env(CHECK_CORNER)
set out $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
source $::env(LIMITS_TCL)

# CELL VIEWS
# The kit's cells are read first, because the first Liberty sets the time unit and the SRAM views
# are in ns. The SRAMs have a typical view only, which every corner takes.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
foreach macro $::env(SRAMS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
# Each partition instance takes the partition's own netlist and extraction. The link keeps the
# hierarchy, and gives every copy but the first a module of its own named after the instance.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $::env(PARTITION) || [string match $::env(PARTITION)_* $module]} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] == 0} {
  error "no instance of $::env(PARTITION) in $::env(TOP)"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

# CONSTRAINTS
# The specification's uncertainty and derates are set again after the top's constraints, so that
# the check holds to them whatever the constraints give.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup $limit(timing.setup_uncertainty_ps) [all_clocks]
set_clock_uncertainty -hold $limit(timing.hold_uncertainty_ps) [all_clocks]
set_timing_derate -early [expr {1.0 - $limit(timing.ocv_derate_pct) / 100.0}]
set_timing_derate -late [expr {1.0 + $limit(timing.ocv_derate_pct) / 100.0}]

# The csr clock mux is one AND-OR gate whose consensus term joins core_clk and the divided clock.
# This timer infers a clock-gating check on that term, which sign-off's timer does not. The term
# changes only together with the selected one, so it cannot pulse the output, and the check is
# dropped here as in the layout flow's constraints.
set csr_mux_gate [get_cells -quiet -hierarchical *u_csr_clock_mux* -filter "ref_name !~ INV*"]
if {[llength $csr_mux_gate] != 1} {
  error "expected one csr clock mux gate, found [llength $csr_mux_gate]"
}
set_disable_inferred_clock_gating $csr_mux_gate

set figures [open $out/flat_$corner.txt w]
puts $figures "corner $corner"
puts $figures [format "core_clk_period_ps %.1f" [get_property [get_clocks core_clk] period]]
puts $figures "partitions [join $partitions ,]"

# Tie cells and unread SRAM outputs have no wires to extract. Any other driver without
# parasitics would time optimistically.
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [lrange [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] "\n"] 0 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins $name]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] || [llength $loads] == 0} {
    continue
  }
  lappend missing $name
}
puts $figures "unannotated_drivers $unannotated"
puts $figures "unannotated_loaded_drivers [llength $missing] [join [lrange $missing 0 4] ,]"

# GRAY POINTER BUSES
# Measured ahead of the partition's crossing exceptions, which take the hold check off these
# paths. Each bit's data path runs from the launching flop's clock pin to the first synchronizer
# stage, late for its longest and early for its shortest delay, at each corner.
set gray [open $out/gray_$corner.txt w]
foreach partition $partitions {
  foreach {bus source target} {
    write *u_elastic_buffer*write_gray* *u_write_pointer_sync*stage1*
    read *u_elastic_buffer*read_gray* *u_read_pointer_sync*stage1*
  } {
    set sources [get_cells $partition/$source]
    set targets [get_cells $partition/$target]
    puts $gray "bus_$partition/$bus [llength $sources] [llength $targets]"
    foreach target_cell $targets {
      set target_pin [get_pins [get_full_name $target_cell]/D]
      set delays {}
      set launch {}
      foreach {type clock_property} {max arrival_max_rise min arrival_min_rise} {
        set path [lindex [find_timing_paths -from $sources -to $target_pin -path_delay $type \
          -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
          lappend delays none
          continue
        }
        set start_cell [get_cells -of_objects [get_property $path startpoint]]
        set launch [get_full_name $start_cell]
        set clock_arrival [get_property [get_pins $launch/CLK] $clock_property]
        set data_arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend delays [format %.2f [expr {$data_arrival - $clock_arrival}]]
      }
      puts $gray "bit_[get_full_name $target_cell] $bus $partition $delays $launch"
    }
  }

  # The write side's stop flag crosses into core_clk under the same bound.
  set flag [get_cells $partition/*u_elastic_buffer*write_stopped*]
  set flag_target [get_pins $partition/*u_overflow_sync*stage1*/D]
  set delays {}
  foreach {type clock_property} {max arrival_max_rise min arrival_min_rise} {
    set path [lindex [find_timing_paths -from $flag -to $flag_target -path_delay $type \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq "" || [llength $flag] != 1} {
      lappend delays none
      continue
    }
    set clock_arrival [get_property [get_pins [get_full_name $flag]/CLK] $clock_property]
    set data_arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend delays [format %.2f [expr {$data_arrival - $clock_arrival}]]
  }
  puts $gray "flag_$partition $delays [llength $flag]"
}
close $gray

# PARTITION CROSSINGS
# The partition's own constraints bound its crossings between the strobe and core_clk. They are
# repeated here on every instance, since the top's constraints see the partition only at its pins.
set crossing $limit(timing.crossing_max_delay_ps)
foreach {from to} {
  *u_elastic_buffer*read_gray* *u_read_pointer_sync*stage1*
  *u_elastic_buffer*write_gray* *u_write_pointer_sync*stage1*
  *u_elastic_buffer*entry* *u_elastic_buffer*read_data*
  *u_elastic_buffer*write_stopped* *u_overflow_sync*stage1*
  *u_elastic_buffer*entry_lap* *u_elastic_buffer*lap_next*
  *u_elastic_buffer*entry_lap* *u_elastic_buffer*late_flush*
  *u_lane_state*rx_release* *u_write_side_reset*stage1*
} {
  foreach partition $partitions {
    set from_cells [get_cells $partition/$from]
    set to_cells [get_cells $partition/$to]
    set_max_delay $crossing -ignore_clock_latency -from $from_cells -to $to_cells
    set_false_path -hold -from $from_cells -to $to_cells
  }
}

# The lane resets take the crossing bound from the top's ports to the first stages inside the
# partitions. The top's own bound ends on the partition's pin, where no path can end when flat.
set_max_delay $crossing -ignore_clock_latency -from [get_ports rx_rst_n*]

# SLACK
proc owner {pin_name partitions} {
  set head [lindex [split $pin_name /] 0]
  if {$head in $partitions} {
    return $head
  }
  return top
}

# The partition pins that a path passes, found on the top's net between two points that lie on
# either side of a partition's edge.
proc crossed_pins {path partitions} {
  set crossed {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {$previous ne "" && [owner $name $partitions] ne [owner [get_full_name $previous] $partitions]} {
      set outer [expr {[owner $name $partitions] eq "top" ? $pin : $previous}]
      foreach net_pin [get_pins -of_objects [get_nets -of_objects $outer]] {
        set net_pin_name [get_full_name $net_pin]
        if {[llength [split $net_pin_name /]] == 2 && [lindex [split $net_pin_name /] 0] in $partitions} {
          lappend crossed $net_pin_name
        }
      }
    }
    set previous $pin
  }
  return [lsort -unique $crossed]
}

proc write_paths {channel title paths partitions} {
  puts $channel $title
  puts $channel [format "%-9s %-22s %-62s %-62s %s" slack from>to start end "partition pins"]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set route "[owner $start $partitions]>[owner $end $partitions]"
    puts $channel [format "%-9.1f %-22s %-62s %-62s %s" [get_property $path slack] $route $start $end \
      [join [crossed_pins $path $partitions] " "]]
  }
  puts $channel ""
}

if {$corner eq "SS"} {
  set type max
  set check setup
} else {
  set type min
  set check hold
}
puts $figures [format "${check}_wns_ps %.2f" [sta::worst_slack -$type]]
puts $figures [format "${check}_tns_ps %.2f" [sta::total_negative_slack -$type]]
set failing [find_timing_paths -path_delay $type -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
puts $figures "${check}_failing_endpoints [llength $failing]"
set worst [lrange [find_timing_paths -path_delay $type -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19]

# The worst path through each port of each partition, the bits of a bus counting as one port.
# Each port takes a search of its own, since the tool keeps only some thousands of path points
# alive at once.
set by_port {}
foreach partition $partitions {
  set port_pins {}
  foreach pin [get_pins $partition/*] {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} port
    dict lappend port_pins $port $pin
  }
  foreach port [lsort [dict keys $port_pins]] {
    set path [lindex [find_timing_paths -path_delay $type -through [dict get $port_pins $port] \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      dict set by_port $port $path
    }
  }
}
if {[dict size $by_port] == 0} {
  error "no timed path passes a partition pin"
}
set crossing_paths [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} [dict values $by_port]]
puts $figures [format "${check}_crossing_wns_ps %.2f" [get_property [lindex $crossing_paths 0] slack]]
puts $figures "${check}_crossing_ports [dict size $by_port]"

set registers {}
foreach cell [all_registers -cells] {
  dict lappend registers [owner [get_full_name $cell] $partitions] $cell
}
foreach partition $partitions {
  set inside [find_timing_paths -path_delay $type -from [dict get $registers $partition] \
    -to [dict get $registers $partition] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $inside] > 0} {
    puts $figures [format "${check}_inside_${partition}_wns_ps %.2f" [get_property [lindex $inside 0] slack]]
  }
}

set report [open $out/flat_${corner}_paths.txt w]
puts $report "Flat $check timing at $corner in the functional mode, [llength $partitions] partitions\n"
write_paths $report "Worst endpoints" $worst $partitions
write_paths $report "Worst path through each partition port" $crossing_paths $partitions
close $report

# CLOCK TREES
# Each register's arrival is taken midway between its early and late rising edge, and the skew is
# the spread of these. The insertion is the latest late edge. Every register on core_clk counts,
# the csr_clk divider included, whose clock must come early for the csr flops to come in time.
# The SRAMs' clock pins are shown apart.
proc clock_figures {channel name pins} {
  set latest -1e9
  set first 1e9
  set last -1e9
  set first_pin {}
  set last_pin {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "$name: no arrival at [get_full_name $pin]"
    }
    set middle [expr {($early + $late) / 2.0}]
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
  puts $channel "${name}_sinks [llength $pins]"
  puts $channel [format "${name}_insertion_ps %.2f" $latest]
  puts $channel [format "${name}_skew_ps %.2f" [expr {$last - $first}]]
  puts $channel [format "${name}_earliest_ps %.2f %s" $first $first_pin]
  puts $channel [format "${name}_latest_ps %.2f %s" $last $last_pin]
}

# Registers that divide the clock feed a generated clock's source.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -startpoints_only -flat] {
      if {![get_property $pin is_port]} {
        dict set dividers [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
}

set clocks [open $out/clocks_$corner.txt w]
set sinks {}
set by_owner {}
set macro_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_name [get_property $pin clocks]] ne "core_clk"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend sinks $pin
    dict lappend by_owner [owner [get_full_name $pin] $partitions] $pin
  }
}
clock_figures $clocks core_clk $sinks
foreach part [lsort [dict keys $by_owner]] {
  clock_figures $clocks core_clk_$part [dict get $by_owner $part]
}
if {[llength $macro_pins] > 0} {
  clock_figures $clocks core_clk_sram $macro_pins
}
puts $clocks "core_clk_dividers [dict size $dividers] [join [dict keys $dividers] ,]"

# The capture flops of each lane are the registers on its strobe right behind its read data and
# valid ports.
foreach clock [get_clocks rx_clk*] {
  set strobe [get_name $clock]
  set lane [string range $strobe [string length rx_clk] end]
  set on_strobe {}
  foreach cell [all_registers -rise_clock $strobe -edge_triggered -cells] {
    dict set on_strobe [get_full_name $cell] 1
  }
  set capture {}
  foreach endpoint [get_fanout -from [get_ports [list "rx_data$lane\[*\]" rx_valid$lane]] -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $on_strobe $cell]} {
      lappend capture [get_pins $cell/CLK]
    }
  }
  set capture [lsort -unique $capture]
  set owners [lsort -unique [lmap pin $capture {owner [get_full_name $pin] $partitions}]]
  puts $clocks "${strobe}_partitions [join $owners ,]"
  clock_figures $clocks ${strobe}_capture $capture
  clock_figures $clocks ${strobe}_all [all_registers -rise_clock $strobe -edge_triggered -clock_pins]
}
close $clocks
close $figures
