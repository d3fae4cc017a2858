set platform $::env(PLATFORM_DIR)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Every threshold flavour at the slow corner, macros last.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty {*}$libraries
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $macro
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELL CHOICE
# Flip-flops are limited to DFFHQN, whose scan twin SDFH takes its place after the floorplan.
# DFFHQx4 has no scan twin, and no scan flop has an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# REGISTERS AND HIERARCHY
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -across {*}$::env(SYNTH_KEEP_MODULES)
}

# SOURCES
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

if {[file isdirectory /opt/signoff]} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_check_types > $out/checks.txt

set cells 0
set flops 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts [format "area_um2 %.1f" $area]
puts $counts [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $counts [format "setup_slack_ps %.1f" [worst_slack -max]]
close $counts

write_netlist -flat -paths $out/netlist.v
