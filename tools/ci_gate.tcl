set flow_lib [file normalize [file dirname [info script]]/../flow/lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views SS
foreach view $::env(MACRO_VIEWS) {
  if {[file extension $view] eq ".lef"} {
    read_lef $view
  } else {
    read_liberty $view
  }
}
read_db $::env(INPUT_DB)

set failures {}
set notes {}

# CONSTRAINTS THAT MATCH NOTHING
# The reader only warns of a name that matches nothing and drops the command, so its
# messages are kept and read here. Each pattern is traced to its lines in the constraint files.
set sdc_file $::env(SDC_FILE)
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
puts -nonewline $sdc_messages

set sdc_files [list $sdc_file]
set channel [open $sdc_file]
foreach name [regexp -all -inline {[A-Za-z0-9_.]+\.sdc} [read $channel]] {
  lappend sdc_files [file join [file dirname $sdc_file] $name]
}
close $channel

proc sdc_lines {files pattern} {
  set places {}
  foreach file $files {
    if {![file readable $file]} {
      continue
    }
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[string first $pattern $line] >= 0} {
        lappend places $file:$number
      }
    }
    close $channel
  }
  return [join $places ", "]
}

foreach line [split $sdc_messages \n] {
  if {[regexp {^\[WARNING STA-[0-9]+\] \S+ '(.*)' not found\.} $line -> pattern]} {
    lappend failures "constraint: $pattern matches nothing ([sdc_lines $sdc_files $pattern])"
  } elseif {[regexp {^\[WARNING STA-[0-9]+\] (.* does nothing.*)} $line -> message]} {
    lappend failures "constraint: $message"
  }
}

# UNCONSTRAINED ENDPOINTS
# An endpoint or input that check_setup lists passes only where every path to it or from it is
# bounded all the same, by a set_max_delay from an asynchronous port, or where the port carries a
# clock of its own.
proc setup_list {option} {
  with_output_to_variable text {
    check_setup -verbose $option
  }
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

proc bounded {from to} {
  return [expr {[llength [find_timing_paths -from $from -to $to -path_delay max]] > 0}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

set bounded_ends 0
foreach name [setup_list -unconstrained_endpoints] {
  if {[dict exists $clock_ports $name]} {
    lappend notes "$name carries clock [dict get $clock_ports $name]"
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] != 1} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] != 1} {
    lappend failures "unconstrained: $name, which cannot be found"
    continue
  }
  set starts [get_fanin -to $endpoint -startpoints_only]
  set open {}
  foreach start $starts {
    if {![bounded $start $endpoint]} {
      lappend open [get_full_name $start]
    }
  }
  if {[llength $starts] == 0} {
    lappend failures "unconstrained: $name, with no startpoint"
  } elseif {[llength $open] > 0} {
    lappend failures "unconstrained: $name from [join [lrange $open 0 4] {, }]"
  } else {
    incr bounded_ends
  }
}

set bounded_inputs 0
foreach name [setup_list -no_input_delay] {
  set port [get_ports $name]
  set open {}
  foreach endpoint [get_fanout -from $port -endpoints_only] {
    if {![bounded $port $endpoint]} {
      lappend open [get_full_name $endpoint]
    }
  }
  if {[llength $open] > 0} {
    lappend failures "unconstrained: input $name to [join [lrange $open 0 4] {, }]"
  } else {
    incr bounded_inputs
  }
}

foreach name [setup_list -no_output_delay] {
  if {![dict exists $clock_ports $name]} {
    lappend failures "unconstrained: output $name has no delay"
  }
}

foreach name [setup_list -no_clock] {
  lappend failures "unconstrained: $name has no clock"
}
foreach name [setup_list -generated_clocks] {
  lappend failures "unconstrained: generated clock $name has no master"
}
foreach option {-loops -multiple_clock -clock_gating} {
  foreach name [setup_list $option] {
    lappend notes "check_setup $option: $name"
  }
}
lappend notes "$bounded_ends endpoints and $bounded_inputs inputs are bounded only by path exceptions"

# PLACEMENT
if {[catch {check_placement -verbose -report_file_name $::env(GATE_DIR)/placement.rpt} message]} {
  lappend failures "placement: $message (see $::env(GATE_DIR)/placement.rpt)"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: $name lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      lappend failures "macro: cell [$inst getName] lies on [$macro getName]"
    }
  }
}
lappend notes "[llength $macros] macros"

# SUPPLIES
# Every instance has its power pins on VDD and its ground pins on VSS, and each net's shapes are
# in one piece.
set supply_pins 0
foreach inst [$block getInsts] {
  set power 0
  set ground 0
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set wanted VDD
      incr power
    } elseif {$type eq "GROUND"} {
      set wanted VSS
      incr ground
    } else {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getName] ne $wanted} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
  if {$power == 0 || $ground == 0} {
    lappend failures "supply: [$inst getName] ([[$inst getMaster] getName]) has no power or no ground pin"
  }
}
lappend notes "$supply_pins supply pins"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(GATE_DIR)/grid_$net.rpt} message]} {
    lappend failures "supply: $net grid: $message"
  }
}

# VERDICT
set report [open $::env(GATE_DIR)/report.txt w]
foreach line $notes {
  puts $report "note: $line"
}
foreach line $failures {
  puts $report "FAIL $line"
}
close $report

foreach line $notes {
  puts "gate note: $line"
}
set kinds {}
foreach line $failures {
  set kind [lindex [split $line :] 0]
  dict lappend kinds $kind $line
}
dict for {kind lines} $kinds {
  foreach line [lrange $lines 0 9] {
    puts "gate FAIL $line"
  }
  if {[llength $lines] > 10} {
    puts "gate FAIL $kind: [expr {[llength $lines] - 10}] more in $::env(GATE_DIR)/report.txt"
  }
}
if {[llength $failures] > 0} {
  puts "gate failed: [llength $failures] faults"
  exit 1
}
puts "gate passed"
