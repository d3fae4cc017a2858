set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(STAGE_DIR)/final.spef
}

# REPORTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_layout $::env(STAGE_DIR)/report.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/limits.txt
report_checks -path_delay min -group_path_count 10 -scene FF > $::env(STAGE_DIR)/hold.txt

# BUMPS
# The bumps sit on the M9 straps of their net, one on every strap in each row. One row runs over
# the middle of the SRAMs, and further rows follow it south at the strap pitch, so that the
# bumps of a net stand at most one strap pitch apart either way.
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
set pitch [expr {[lindex [lsort -integer [dict get $straps VDD]] 1] - [lindex [lsort -integer [dict get $straps VDD]] 0]}]
set sram_top 0
set sram_bottom 1e12
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set rows {}
for {set y [expr {($sram_top + $sram_bottom) / 2}]} {$y > 0} {set y [expr {$y - $pitch}]} {
  lappend rows $y
}
set supply 0.63  ;# slow corner
set bumps [open $::env(STAGE_DIR)/bumps.txt w]
foreach net {VDD VSS} volts [list $supply 0.0] {
  set sources [open $::env(STAGE_DIR)/bumps_$net.csv w]
  foreach x [lsort -integer -unique [dict get $straps $net]] {
    foreach y $rows {
      puts $bumps [format "%s M9 %.3f %.3f" $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts $sources [format "%.3f, %.3f, 1.6, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $volts]
    }
  }
  close $sources
}
close $bumps

# STATIC IR DROP
# The SRAMs draw their load figures from the specification and each partition the power of its
# own sign-off run. The cells draw what the timer's default activity gives at the slow corner.
set macro_power {fakeregfile_128x64 0.003 fakeregfile_64x64 0.002 fakeram_256x64 0.004}
if {[info exists ::env(PARTITION_POWER_MW)]} {
  dict set macro_power etc_channel [expr {$::env(PARTITION_POWER_MW) / 1000.0}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner SS
  }
}
set ir [open $::env(STAGE_DIR)/ir.txt w]
foreach net {VDD VSS} volts [list $supply 0.0] {
  analyze_power_grid -net $net -corner SS -vsrc $::env(STAGE_DIR)/bumps_$net.csv \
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
