source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The partition is judged at 58% utilization after placement with its scan flops, before the
# clock tree. Taps, the scan flops and placement repair add 20.6% to the synthesized area (a
# placed 3,626.5 um2 from 3,006.6), so the core holds the synthesized cells at 58% / 1.206 =
# 48.1%, rounded to the nearest pair of rows. Its width is fixed by the top, which sets the
# partitions 10 um apart on a pitch of 86.4 um: eight steps of 10.8 um, the least common step of
# its 0.432 um partition grid and the 5.4 um M5 strap pitch of both levels, so that the top's
# straps line up with this partition's own wherever they meet its edges. The height follows
# from the area.
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [instance_area $inst]}]
}
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set top_pitch 86.4
set sites [expr {int(floor(($top_pitch - 10.0) / $site_width)) - 40}]
set core_width [expr {$sites * $site_width}]
# Release 2.0 keeps the outline of release 1.2, 312 rows, which the top's floorplan, pins and
# grid are built around. The gated partition has fewer cells, so it is placed below the 58%
# that sized this outline (record release_2_0).
set rows 312
set core_height [expr {$rows * $row_height}]
puts [format "core %.3f x %.3f um, %d rows, %.1f%% at synthesis" $core_width $core_height $rows \
  [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# RX DOMAIN REGION
# Every register on the strobe and the logic in front of it, found by walking back from its
# inputs to other registers and ports.
set rx_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq "rx_clk"} {
      set rx_clock $clock
    }
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set rx_cells {}
set frontier {}
foreach cell [all_registers -clock $rx_clock -cells] {
  set inst [sta::sta_to_db_inst $cell]
  dict set rx_cells [$inst getName] 1
  lappend frontier $inst
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set name [$source getName]
        if {[dict exists $rx_cells $name] || [dict exists $registers $name]} {
          continue
        }
        dict set rx_cells $name 1
        lappend next $source
      }
    }
  }
  set frontier $next
}

# The strip spans the core and is sized for half density, so the strobe's tree and the repair
# buffers of the capture paths find room inside it. Registers count at the size of the scan
# flops that replace them.
set rx_area 0.0
foreach name [dict keys $rx_cells] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx([0-9])_} [$master getName] {SDFHx\1_} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set rx_area [expr {$rx_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rx_rows [expr {2 * int(ceil($rx_area / 0.5 / $core_width / $row_height / 2))}]
set rx_top [expr {$margin_y + $rx_rows * $row_height}]
puts [format "rx domain: %d cells, %.1f um2, %d rows" [dict size $rx_cells] $rx_area $rx_rows]

set region [odb::dbRegion_create $block rx_domain]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($margin_x * $dbu)}] [expr {round($margin_y * $dbu)}] \
  [expr {round(($margin_x + $core_width) * $dbu)}] [expr {round($rx_top * $dbu)}]
set group [odb::dbGroup_create $region rx_domain]
foreach name [dict keys $rx_cells] {
  $group addInst [$block findInst $name]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# PINS
# The channel's TSV side faces south and the scheduler's side north. Vertical layers serve both.
set south_ports {}
foreach port [get_ports {rx_clk rx_rst_n rx_data* rx_valid tx_cmd* tx_wdata*}] {
  lappend south_ports [get_full_name $port]
}
set north_ports {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $south_ports} {
    lappend north_ports [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $north_ports -region top:*

# Neither edge has a pin within 0.15 um of an M5 strap, where the top's straps and their vias
# to the rails stand in line with them.
set strap_columns {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict set strap_columns [$box xMin] [$box xMax]
      }
    }
  }
}
set strap_spans {}
dict for {left right} $strap_columns {
  set span [format "%.3f-%.3f" [expr {double($left) / $dbu - 0.15}] [expr {double($right) / $dbu + 0.15}]]
  lappend strap_spans -exclude bottom:$span -exclude top:$span
}

# The abstract closes M1 to M5 over the whole outline, pins included, so the top's router must
# land its vias inside the pin shapes. Pins 0.3 um long leave room for a via's enclosure, where the
# least length had the top's M5 run into the obstruction.
set_pin_length -hor_length 0.3 -ver_length 0.3
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
  {*}$strap_spans

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
report_layout $::env(STAGE_DIR)/report.txt
