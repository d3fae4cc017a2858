# The layout flow times both of sign-off's modes in one session. It reads this file once for each
# of them, with flow_mode naming the mode. The functional mode leaves scan_en and scan_mode free,
# so that the chains' paths get hold repair there as well; the shift mode holds them as sign-off
# does and times the paths between core_clk and rx_clk, which the functional mode does not. The
# scan stage reads the functional mode alone.
if {![info exists ::flow_mode]} {
  set ::flow_mode func
}
if {$::flow_mode eq "func"} {
  set ::scan_pins_free 1
}
source [file join [file dirname [info script]] etc_channel.$::flow_mode.sdc]

# The top times the TSV read pins in its shift mode from the strobe edge at its own port, with
# data that may change at that edge, because it sees no register behind the partition's rx_clk
# pin. The capture registers here stand behind this partition's strobe tree, so the layout takes
# the early edge of the read window at the strobe edge itself, and hold repair pads those paths
# next to their registers.
set_input_delay -clock rx_clk -min 0 [get_ports {rx_data* rx_valid}]
