set flow_lib [file normalize [file dirname [info script]]/../flow/lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views SS
read_db $::env(INPUT_DB)
write_verilog $::env(NETLIST)

# EQUIVALENCE COPY
# Taps carry no logic and have no timing view. The scan outputs are left without ports, since
# the chains end there and the RTL ties them to zero.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach port $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $port\\\[* [$bterm getName]] || [$bterm getName] eq $port} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(EQUIVALENCE_NETLIST)
