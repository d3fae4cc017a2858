set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS TO RVT
# The route stage lists the port buffers that start a hold path under 5 ps on extracted wires.
set swaps [open [file dirname $::env(INPUT_DB)]/port_buffer_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign $line name master
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $swaps

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v

# PARASITICS
# Extraction goes on over the faults that the router left, which route/drc.rpt lists, so that
# the reports still come from extracted wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef

# REPORTS
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)
report_layout $::env(STAGE_DIR)/report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.txt
report_checks -path_delay min -group_path_count 10 -scenes {func_FF shift_FF} > $::env(STAGE_DIR)/hold.txt

# BUMPS
# Each bump has a 14 um pad on one M9 strap of its net, which it feeds at five points along the
# strap, 3 um apart. Rows alternate between the nets. Over the SRAMs, which draw most of the
# current, the rows stand 16 um apart, starting 7.4 um below the top of the SRAMs, and a net has a
# bump on every second strap of its own (21.6 um), VSS between the VDD bumps. Further south the rows stand 21.6 um apart and
# a net has a bump on every fourth strap, so that its bumps keep a pitch of 43.2 um both ways.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set sram_top 0
set sram_bottom 1e12
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set rows {}
set net VSS
set y [expr {$sram_top - round(7.4 * $dbu)}]
while {$y >= $sram_bottom - 16 * $dbu} {
  lappend rows [list $net $y 2]
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set y [expr {$y - 16 * $dbu}]
}
set y [expr {[lindex $rows end 1] - round(21.6 * $dbu)}]
while {$y >= 7 * $dbu} {
  lappend rows [list $net $y 4]
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set y [expr {$y - round(21.6 * $dbu)}]
}
set supply 0.63  ;# slow corner
set bumps [open $::env(STAGE_DIR)/bumps.txt w]
set points [open $::env(STAGE_DIR)/bump_points.txt w]
foreach net {VDD VSS} volts [list $supply 0.0] {
  set sources [open $::env(STAGE_DIR)/bumps_$net.csv w]
  set columns [lsort -integer -unique [dict get $straps $net]]
  foreach row $rows {
    lassign $row row_net y every
    if {$row_net ne $net} {
      continue
    }
    # VSS bumps take the straps halfway between those of VDD.
    set phase [expr {$net eq "VSS" ? $every / 2 : 0}]
    for {set column 0} {$column < [llength $columns]} {incr column} {
      if {($column + $phase) % $every != 0} {
        continue
      }
      set x [expr {double([lindex $columns $column]) / $dbu}]
      puts $bumps [format "%s M9 %.3f %.3f" $net $x [expr {double($y) / $dbu}]]
      foreach offset {-6 -3 0 3 6} {
        set point_y [expr {double($y) / $dbu + $offset}]
        puts $points [format "%s M9 %.3f %.3f" $net $x $point_y]
        puts $sources [format "%.3f, %.3f, 0.5, %.3f" $x $point_y $volts]
      }
    }
  }
  close $sources
}
close $points
close $bumps

# STATIC IR DROP
# The SRAMs draw their load figures from the specification and each partition the power of its
# own sign-off run. The cells draw what the timer's default activity gives at the slow corner.
set macro_power {fakeregfile_128x64 0.003 fakeregfile_64x64 0.002 fakeram_256x64 0.004}
if {[info exists ::env(PARTITION_POWER_MW)] && $::env(PARTITION_POWER_MW) ne ""} {
  dict set macro_power etc_channel [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner func_SS
  }
}
set ir [open $::env(STAGE_DIR)/ir.txt w]
foreach net {VDD VSS} volts [list $supply 0.0] {
  analyze_power_grid -net $net -corner func_SS -vsrc $::env(STAGE_DIR)/bumps_$net.csv \
    -voltage_file $::env(STAGE_DIR)/ir_$net.csv
  set worst 0.0
  set voltages [open $::env(STAGE_DIR)/ir_$net.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $voltages
  puts $ir [format "%s_ir_drop_mv %.2f" $net [expr {1000 * $worst}]]
  puts $ir [format "%s_ir_drop_pct %.2f" $net [expr {100 * $worst / $supply}]]
}
close $ir
