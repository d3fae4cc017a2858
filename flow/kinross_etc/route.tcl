set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

# GLOBAL ROUTE
# Signals and clocks up to M7. M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# ROOM OVER THE SRAMS
# Wires that cross an SRAM must stay on M5 to M7, and those that end at its edge pins drop
# there through M5 and M6. At the stock capacity global routing filled M6 over two conflict
# tables, and detailed routing left 36 shorts there in run 80. Global routing takes 40% less
# of M5 and M6 over each SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach layer {M5 M6} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 0.4
    }
  }
}
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# PORT BUDGETS ON GLOBAL ROUTES
# The registers' mean clock arrival moves with the wires, so the constraints are read again
# once the routes give the clock nets their load.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_mode_constraints $timing_modes $::env(SDC_FILE)

# TIMING REPAIR ON GLOBAL ROUTES
# Hold keeps the 10 ps of the clock-tree stage. The few ps by which flat timing reads hold worse
# than the views do lie inside the partitions, which keep 15 ps of their own.
# Setup again to 40 ps, near the goal of 41.4 ps; detailed routing has given the top 15 to 20 ps
# over its global routes.
global_route -start_incremental
repair_timing -setup -setup_margin 40
repair_hold 10

# HOLD AT SRAM INPUTS
# An SRAM input needs 50 ps of hold, and repair pads no net that runs from a partition's pin
# straight to an SRAM pin (RSZ-0064 on the reassembly slices' write data, up to -42.6 ps in
# run 69). Each such miss takes delay cells at the SRAM pin, sized to what is missing, in up to
# four rounds, where setup has room for them.
set sram_hold_cells 0
for {set round 1} {$round <= 4} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_property $pin slack_max] > 200} {
      dict set misses [get_full_name $pin] [expr {10 - [get_property $path slack]}]
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  dict for {name missing} $misses {
    if {$missing > 26} {
      set cell HB4xp67_ASAP7_75t_L
    } elseif {$missing > 20} {
      set cell HB3xp67_ASAP7_75t_L
    } elseif {$missing > 14} {
      set cell HB2xp67_ASAP7_75t_L
    } else {
      set cell HB1xp67_ASAP7_75t_L
    }
    set box [[$block findITerm $name] getBBox]
    incr sram_hold_cells
    insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name sram_hold_$sram_hold_cells \
      -net_name sram_hold_$sram_hold_cells \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
puts "sram_hold_cells $sram_hold_cells"

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_layout $::env(STAGE_DIR)/global_route.txt

# DETAILED ROUTE
# The router's first call stops after a fixed number of rounds, and at this size can leave a few
# dozen markers in the crossings west of the SRAM clusters. A second call starts from the routed
# die and clears them.
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt
# The hard blockages that keep the rows under the SRAMs free of cells go before the fillers,
# which then run through those rows, so that each n-well reaches a tap (sign-off's well check
# found two islands between blocked rows in run 52).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect

write_db $::env(STAGE_DIR)/route.odb
report_layout $::env(STAGE_DIR)/report.txt

# HOLD BEHIND INPUT PORTS
# An input's budget counts from the registers' mean clock arrival, which moves again once the
# clock nets are routed and extracted. In runs 88 to 92 two paths from the compute port's write
# data into late-clocked move registers read over 40 ps less hold at SS after extraction than
# on global routes (-2.4 ps at the final stage), more than any margin that repair kept here. From
# the extracted routes, each port buffer that starts a hold path under 5 ps becomes its RVT
# twin in the final stage. The twins share the footprint and pins, so no wire changes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(STAGE_DIR)/route.spef
read_spef $::env(STAGE_DIR)/route.spef
read_mode_constraints $timing_modes $::env(SDC_FILE)
set swaps [open $::env(STAGE_DIR)/port_buffer_swaps.txt w]
foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
  if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
    continue
  }
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    set master [[$inst getMaster] getName]
    if {[string match input* [$inst getName]] && [regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem]} {
      puts $swaps "[$inst getName] ${stem}R"
    }
    break
  }
}
close $swaps
puts "port buffers to RVT: [llength [split [string trim [read [set file [open $::env(STAGE_DIR)/port_buffer_swaps.txt]]]] \n]]"
close $file
