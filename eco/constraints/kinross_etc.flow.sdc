# The layout flow times both of sign-off's modes in one session. It reads this file once for each
# of them, with flow_mode naming the mode, so that the case analysis on scan_en and scan_mode is
# the same as at sign-off and the shift paths still get hold repair. Synthesis times the
# functional mode.
if {![info exists ::flow_mode]} {
  set ::flow_mode func
}
source [file join [file dirname [info script]] kinross_etc.$::flow_mode.sdc]

# Synthesis maps the csr clock mux to one AO222 or OA222 gate, whose third term, on core_clk and
# the divided clock, is the consensus term of the mux. The layout flow's timer infers a clock
# gating check on that term, where sign-off's timer infers none. The check is dropped here,
# because in either mode the selected term holds the output whenever the consensus term would
# change it, so the term can never pulse the output.
set csr_mux_gate [get_cells -quiet -hierarchical *u_csr_clock_mux* -filter "ref_name !~ INV*"]
if {[llength $csr_mux_gate] > 0} {
  set_disable_inferred_clock_gating $csr_mux_gate
}

# The cells allow 320 ps of slew. The layout keeps 40 ps of that in hand, because the last repairs
# buffer on global routes, whose detailed wires come out longer.
set_max_transition 280 [current_design]
