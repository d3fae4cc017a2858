set timing_corners {SS FF}
source flow/kinross_etc/setup.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

# WORST PATHS BY GROUP
# Setup at SS and hold at FF in the functional mode, for the AXI4-Lite outputs one port at a time
# and for every path that starts or ends in the clocking unit.
set out [open $::env(REPORT) w]
puts $out [format "%-28s %-6s %9s  %s" group check slack path]
proc worst {out group check scene args} {
  set type [expr {$check eq "setup" ? "max" : "min"}]
  set path [lindex [find_timing_paths {*}$args -path_delay $type -scenes $scene -group_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    puts $out [format "%-28s %-6s %9s  %s" $group $check none -]
    return
  }
  puts $out [format "%-28s %-6s %9.1f  %s > %s" $group $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach port {axi_arready axi_awready axi_bvalid axi_rvalid axi_wready} {
  worst $out $port setup func_SS -to [get_ports $port]
  worst $out $port hold func_FF -to [get_ports $port]
}
foreach bus {axi_rdata axi_rresp axi_bresp} {
  worst $out $bus setup func_SS -to [get_ports $bus*]
  worst $out $bus hold func_FF -to [get_ports $bus*]
}
set clocking [get_cells -hierarchical u_clocking*]
worst $out "from u_clocking" setup func_SS -from $clocking
worst $out "from u_clocking" hold func_FF -from $clocking
worst $out "to u_clocking" setup func_SS -to $clocking
worst $out "to u_clocking" hold func_FF -to $clocking
set gate_enable [get_pins -quiet u_clocking.u_csr_port_gate.u_cell/ENA]
if {[llength $gate_enable] > 0} {
  worst $out "csr_clk_out gate enable" setup func_SS -to $gate_enable
  worst $out "csr_clk_out gate enable" hold func_FF -to $gate_enable
} else {
  puts $out [format "%-28s %-6s %9s  %s" "csr_clk_out gate enable" - none "no gate"]
}
close $out

# PORT CLOCK
# The arrival of the port clock at csr_clk_out, early and late, at each corner.
set out [open $::env(REPORT) a]
foreach scene {func_SS func_FF} {
  set arrival [clock_arrival csr_clk_out $scene [get_ports csr_clk_out]]
  if {$arrival eq {}} {
    error "no arrival at csr_clk_out in $scene"
  }
  puts $out [format "%-28s %-6s %9.1f %9.1f" "csr_clk_out arrival" [string range $scene 5 end] {*}$arrival]
}
close $out
