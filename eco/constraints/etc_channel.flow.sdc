# The layout flow times the functional mode with scan_en and scan_mode free, so that the shift
# paths get hold repair too.
set ::scan_pins_free 1
source [file join [file dirname [info script]] etc_channel.func.sdc]

# The top times the TSV read pins in its shift mode from the strobe edge at its own port, with
# data that may change at that edge, because it sees no register behind the partition's rx_clk
# pin. The capture registers here stand behind this partition's strobe tree, so the layout takes
# the early edge of the read window at the strobe edge itself, and hold repair pads those paths
# next to their registers.
set_input_delay -clock rx_clk -min 0 [get_ports {rx_data* rx_valid}]
