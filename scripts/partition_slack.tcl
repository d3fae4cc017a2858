set timing_corners {SS FF}
source flow/etc_channel/setup.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# WORST PATHS BY GROUP
# Setup at SS and hold at FF, for each group of the partition's ports and for the registers
# whose cones the release 1.2 ECO changed or added.
set out [open $::env(REPORT) w]
puts $out [format "%-34s %-6s %9s  %s" group check slack path]
proc worst {out group check args} {
  set type [expr {$check eq "setup" ? "max" : "min"}]
  set corner [expr {$check eq "setup" ? "SS" : "FF"}]
  set path [lindex [find_timing_paths {*}$args -path_delay $type -corner $corner -group_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out [format "%-34s %-6s %9s  %s" $group $check none -]
    return
  }
  puts $out [format "%-34s %-6s %9.1f  %s > %s" $group $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {group ports} {
  "inputs iss_*, wrq_*, cfg_*" {iss_* wrq_* cfg_*}
  "input core_rst" {core_rst}
  "inputs rx_data*, rx_valid" {rx_data* rx_valid}
} {
  worst $out $group setup -from [get_ports $ports]
  worst $out $group hold -from [get_ports $ports]
}
foreach {group ports} {
  "outputs ret_*" {ret_*}
  "outputs sts_*" {sts_*}
  "outputs done_*" {done_*}
  "outputs tx_*" {tx_*}
} {
  worst $out $group setup -to [get_ports $ports]
  worst $out $group hold -to [get_ports $ports]
}
foreach {group pattern} {
  "write side of the buffer" {u_elastic_buffer.write_* u_elastic_buffer.entry_lap*}
  "read checks of the buffer" {u_elastic_buffer.read_valid* u_elastic_buffer.read_stopped* u_elastic_buffer.lap_next* u_elastic_buffer.late_flush* u_elastic_buffer.underflow* u_elastic_buffer.overflow*}
  "decoder error output" {u_ecc_decoder.ret_error*}
  "lane state" {u_lane_state.*}
} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    puts $out [format "%-34s %-6s %9s  %s" $group - none "no register"]
    continue
  }
  worst $out $group setup -to $cells
  worst $out $group hold -to $cells
}
close $out
