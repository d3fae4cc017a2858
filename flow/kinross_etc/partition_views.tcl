set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

# RELEASE 1.2 TOP
# The routed top of release 1.1 with the partition views of release 1.2, whose abstract is the
# released one. The top's cells and wires stay as they are. The boundary is timed on the new
# timing views, and the stage stops if any path misses, since the top would then need repair.
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

set partitions [get_cells -filter "ref_name == etc_channel" *]
set pins [get_pins -of_objects $partitions]
set out [open $::env(STAGE_DIR)/boundary.txt w]
set misses 0
foreach {check scene} {setup func_SS hold func_FF setup shift_SS hold shift_FF} {
  set type [expr {$check eq "setup" ? "max" : "min"}]
  set worst [lindex [find_timing_paths -through $pins -path_delay $type -scenes $scene -group_path_count 1 \
    -sort_by_slack] 0]
  set whole [lindex [find_timing_paths -path_delay $type -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  foreach {what path} [list "through partition pins" $worst "any path" $whole] {
    if {$path eq ""} {
      error "no $check path $what in $scene"
    }
    set slack [get_property $path slack]
    puts $out [format "%-6s %-9s %-24s %8.1f  %s > %s" $check $scene $what $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr misses
    }
  }
}
close $out
if {$misses > 0} {
  error "$misses of the top's checks miss on the release 1.2 partition views"
}

write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
file copy -force $::env(START_SPEF) $::env(STAGE_DIR)/final.spef
report_layout $::env(STAGE_DIR)/report.txt
