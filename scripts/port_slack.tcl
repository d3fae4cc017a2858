set corner $::env(CHECK_CORNER)
set out $::env(CHECK_DIR)
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)

# CELL VIEWS
# The kit's cells come first, because the first Liberty sets the time unit. The SRAMs have a
# typical view only, which every corner takes. The wrapper links from Liberty alone.
set flat [expr {$::env(CHECK_MODE) eq "flat"}]
if {$flat} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(SRAMS) {
    read_lef $platform/lef/$macro.lef
  }
}
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
  }
}
foreach macro $::env(SRAMS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DESIGN
# Flat: the routed netlists with their extractions, each partition instance with the partition's
# own. Model: the block's timing view, instantiated once in a wrapper with the block's ports.
if {$flat} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $design
  read_spef $::env(SPEF)
  if {[info exists ::env(BLOCK)] && $::env(BLOCK) ne ""} {
    set instances {}
    foreach cell [get_cells -filter "is_hierarchical == 1" *] {
      if {[string match $::env(BLOCK)* [get_property $cell ref_name]]} {
        read_spef -path [get_full_name $cell] $::env(BLOCK_SPEF)
        lappend instances [get_full_name $cell]
      }
    }
    if {[llength $instances] == 0} {
      error "no instance of $::env(BLOCK) in $design"
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design ${design}_wrapper
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# CONSTRAINTS AS READ
# The flat run writes the constraints as the timer holds them, and the clock arrival at every
# register that a port delay counts from, for the wrapper's constraints.
if {$flat} {
  write_sdc -digits 6 $out/constraints_$corner.sdc
  set references [open $out/references_$corner.txt w]
  set file [open $out/constraints_$corner.sdc]
  set pins {}
  while {[gets $file line] >= 0} {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  close $file
  foreach pin [dict keys $pins] {
    set rise_max [get_property [get_pins $pin] arrival_max_rise]
    set rise_min [get_property [get_pins $pin] arrival_min_rise]
    puts $references [format "%s %.3f %.3f" $pin $rise_max $rise_min]
  }
  close $references
}

# PORT SLACK
# The worst setup and hold slack over each port, the bits of a bus counting as one, from the
# inputs to whatever they reach and to the outputs from whatever drives them. Clock pins carry
# no data and are left out. A path through an SRAM rests on its typical-only view.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  dict lappend groups [list $bus [get_property $port direction]] $port
}

set slacks [open $out/port_slack_$corner.txt w]
puts $slacks "# $::env(CHECK_MODE) $design $corner"
foreach key [lsort [dict keys $groups]] {
  lassign $key bus direction
  set ports [dict get $groups $key]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check type} {setup max hold min} {
    set path [lindex [find_timing_paths $side $ports -path_delay $type -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts $slacks [format "%s %s %s none" $bus $direction $check]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set through "-"
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property [$pin instance] ref_name] in $::env(SRAMS)} {
        set through sram
      }
    }
    # The clock reconvergence credit that the timer gave the path, which no timing view carries.
    set credit 0.0
    if {$flat} {
      with_output_to_variable text {
        report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
          -path_delay $type -format full
      }
      # A path from an input port shares no clock path with its capture, and gets no such line.
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]
          && ![get_property [get_property $path startpoint] is_port]} {
        error "no clock reconvergence line for $bus $check"
      }
      set credit [expr {abs($credit)}]
    }
    puts $slacks [format "%s %s %s %.2f %s %s %s %.2f" $bus $direction $check [get_property $path slack] $start \
      $end $through $credit]
  }
}
close $slacks
