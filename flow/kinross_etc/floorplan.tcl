source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# PARTITION ROW
# Partitions go on a grid of 0.432 um, a common multiple of the site and the M3 and M5 pitches,
# so that their pins stay on the top's tracks.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "etc_channel"} {
    regexp {([0-9]+)$} [$inst getName] -> channel
    lappend partitions [list $channel $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set grid 0.432

# End strips
# Each row of a strip holds the broadcast bits whose pins fall in it, each a scan flop, an
# inverter and a port buffer, at half density. The core keeps 20 sites from the die's edge, and
# the rows stop a halo short of the partition.
set margin_x [expr {20 * $site_width}]
set halo 2.0
set bit_width 0.0
foreach master {SDFHx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
  set bit_width [expr {$bit_width + double([[$db findMaster $master] getWidth]) / $dbu}]
}
set bits_per_row [expr {$row_height * [llength [get_ports wbc_in_*]] / $partition_height}]
set strip_width [expr {$grid * ceil(($margin_x + $halo + $bits_per_row * $bit_width / 0.5) / $grid)}]

# The partitions' M5 straps stand at the same place in their outline as the top's do in the
# die, so the partitions start on a step of 10.8 um (the least common step of the grid and the
# 5.4 um strap pitch), and their width keeps that step from one to the next. The top's straps
# and their rail vias then stand in line with each partition's own, which its pins keep clear of.
set partition_x {}
set x [expr {10.8 * ceil($strip_width / 10.8 - 1e-9)}]
set strip_width $x
foreach item $partitions {
  lappend partition_x $x
  set x [expr {$grid * ceil(($x + $partition_width + 10.0) / $grid)}]
}
set row_end [expr {[lindex $partition_x end] + $partition_width}]
foreach x $partition_x {
  if {abs($x / 5.4 - round($x / 5.4)) > 1e-6} {
    error [format "a partition starts at %.3f um, off the 5.4 um strap pitch" $x]
  }
}

# Port strip
# The TSV ports lie on the south edge straight below the partitions' own pins. A strip of rows
# under each partition holds every port's buffer, at a fifth of the rows' area, since each port's
# wire climbs through the strip to the pin above its buffer. The partition pads the hold of its
# read pins itself, so no hold buffers come here.
set tsv_cells 0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    if {[[$mpin getBBox] yMin] == 0} {
      incr tsv_cells
    }
  }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set south_gap [expr {$grid * ceil($tsv_cells * $buffer_area / 0.2 / $partition_width / $grid)}]
set strip_rows [expr {int(floor($south_gap / $row_height))}]
puts [format "port strip: %d cells a partition, %.3f um, %d rows" $tsv_cells $south_gap $strip_rows]

# OUTLINE
# The width follows the partition row and its end strips. The height is the port strip, the
# partitions and a band of 63 um above them, which holds the SRAMs (42 um at most) with the
# rows between and above them for the scheduler, the crossbar and the compute port registers.
# With the partitions at 86.4 um that gives 2.36 to 1. The core keeps 4 rows from the north edge
# and none from the south one.
set band_height 63.0
set margin_y [expr {4 * $row_height}]
set die_width [expr {$site_width * ceil(($row_end + $strip_width) / $site_width)}]
set above_strip [expr {$south_gap - $strip_rows * $row_height + $partition_height + $band_height - $margin_y}]
set rows [expr {$strip_rows + 2 * int(round($above_strip / $row_height / 2))}]
set core_top [expr {$rows * $row_height}]
set die_height [expr {$core_top + $margin_y}]
set core_right [expr {$die_width - $margin_x}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x 0 $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
puts [format "outline %.3f x %.3f um, band %.3f um" $die_width $die_height [expr {$die_height - $partition_height}]]

# Partitions above the port strip
foreach item $partitions x $partition_x {
  place_macro -macro_name [[lindex $item 1] getName] -location [list $x $south_gap] -orientation R0 -exact
}

# WEIGHT BUS
# The broadcast crosses the partition row on M6 between its stages in the end strips, with one
# repeater for each bit in the middle channel, between partitions 1 and 2. Each of the two hops
# is then half the row, about 178 um, within the slew limit on M6 from a drive of four, and the
# bus has no cells over the other two channels. A repeater in every channel (release 2.0 up to
# run 53) cost 1,026 more cells and about 0.6 mW of the workload's power in their internal and
# input power, on a path with over 500 ps of slack. Soft blockages keep the strips and the
# middle lane for the bus's cells, which are placed once the pins stand.
set repeater_channel [expr {[llength $partitions] / 2}]
foreach flop [get_cells *u_stage_east*] {
  set net [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == D"]]
  set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net \
    -buffer_name weight_repeater]]
  $repeater setDoNotTouch 1
}
puts "weight bus: [llength [get_cells weight_repeater*]] repeaters"

# Strips and the repeater lane
proc channel_centre {channel} {
  expr {([lindex $::partition_x [expr {$channel - 1}]] + $::partition_width + [lindex $::partition_x $channel]) / 2}
}
set lanes [list $margin_x [lindex $partition_x 0] $row_end $core_right]
set centre [channel_centre $repeater_channel]
lappend lanes [expr {$centre - 2 * $grid}] [expr {$centre + 2 * $grid}]
foreach {left right} $lanes {
  [odb::dbBlockage_create $block [um $left] 0 [um $right] [um [expr {$south_gap + $partition_height}]]] setSoft
}

# SRAMS
# Each macro faces its logic with its pin edge (R0 for pins on the west edge, MY for the east).
# It stands on the partitions' grid below the core's top, which puts its M4 pins on tracks.
# Along x, its pins sit between the M3 and M5 tracks, as they do on an MY macro at the grid, so
# that the router enters them along M4: where a via could drop onto a pin, the router left M4
# wires too close to the macro's own obstruction beside it. An R0 macro therefore stands
# 16 nm west of the grid.
# A soft blockage along that edge keeps room for five hold buffers an input (0.0729 um2 each)
# at half density, which global placement leaves free.
# An edge of a macro must not lie on a row boundary, where the M1 and M2 rails would run half
# over it: one grid step in five does.
proc on_rail {y} {
  set offset [expr {fmod($y + 1e-6, $::row_height)}]
  return [expr {$offset < 0.02 || $offset > $::row_height - 0.02}]
}

proc place_sram {inst x facing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set y [expr {$::grid * floor(($::core_top - $height) / $::grid)}]
  while {[on_rail $y] || [on_rail [expr {$y + $height}]]} {
    set y [expr {$y - $::grid}]
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  set room [expr {$::grid * ceil($inputs * 5 * 0.0729 / 0.5 / $height / $::grid)}]
  if {$facing eq "east"} {
    set left [expr {$::grid * ceil($x / $::grid)}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation MY -exact
    set blockage [odb::dbBlockage_create $block [um [expr {$left + $width}]] [um $y] \
      [um [expr {$left + $width + $room}]] [um $::core_top]]
    set used [expr {$left + $width + $room - $x}]
  } else {
    set left [expr {$::grid * floor(($x - $width) / $::grid) - 0.016}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation R0 -exact
    set blockage [odb::dbBlockage_create $block [um [expr {$left - $room}]] [um $y] [um $left] [um $::core_top]]
    set used [expr {$x - $left + $room}]
  }
  $blockage setSoft
  return $used
}

# Macros by channel and slice
set tables {}
set slices {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch -glob -- [[$inst getMaster] getName] {
    fakeram_256x64 {
      set schedule_table $inst
    }
    fakeregfile_128x64 {
      regexp {channel\\?\[([0-9]+)\\?\]} $name -> channel
      dict set tables $channel $inst
    }
    fakeregfile_64x64 {
      regexp {slice\\?\[([0-9]+)\\?\]} $name -> slice
      dict set slices $slice $inst
    }
  }
}

# Control end
# The schedule table takes the west end. The refresh stagger and the AXI4-Lite registers get
# room for their cells at half density east of it.
set band_height [expr {$core_top - $south_gap - $partition_height}]
set control_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE" && ([string match u_csr.* $name] || [string match u_access.u_stagger.* $name])} {
    set control_area [expr {$control_area + [instance_area $inst]}]
  }
}
set control_width [expr {$grid * ceil($control_area / 0.5 / $band_height / $grid)}]
set control_left [expr {$grid * ceil($margin_x / $grid)}]
set control_right [expr {$control_left + [place_sram $schedule_table $control_left east] + $control_width}]
puts [format "control end: %.3f to %.3f um" $control_left $control_right]

# Channel clusters
# Above each partition its two reassembly slices and its conflict table stand at the end of its
# span away from the scheduler, facing it. The table, which the scheduler reads, comes nearest.
foreach item $partitions x $partition_x {
  set channel [lindex $item 0]
  set cluster [list [dict get $slices [expr {2 * $channel}]] [dict get $slices [expr {2 * $channel + 1}]] \
    [dict get $tables $channel]]
  if {$channel < [llength $partitions] / 2} {
    set x [expr {max($x, $control_right)}]
    foreach inst $cluster {
      set x [expr {$x + [place_sram $inst $x east]}]
    }
  } else {
    set x [expr {min($x + $partition_width, $core_right)}]
    foreach inst $cluster {
      set x [expr {$x - [place_sram $inst $x west]}]
    }
  }
}

# TAPS
# Rows keep a halo beside macros but none above or below them, so that the port strip under the
# partitions keeps every row.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo \
  -halo_width_y 0

# POWER GRID
source [file dirname [info script]]/pdn.tcl

# ROWS UNDER THE SRAMS
# The core's M5 straps stop at each SRAM's grid halo, so the rails of the two rows right under
# an SRAM have no via up over its width, and are fed along M1 and M2 from the straps beyond it
# (PDN-0257). Cells there drew 19.1 mV of drop, 2.73% against the top's 2.5% (sign-off of run
# 50, a row under reassembly slices 4 and 5), so those rows take no cell over the SRAM's width;
# the end caps of rows cut by a neighbouring macro stand beside it.
set sram_keepouts 0
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set top [um [expr {$row_height * floor(double([$box yMin]) / $dbu / $row_height)}]]
  set bottom [expr {$top - 2 * [um $row_height]}]
  # The band is kept free between the taps and end caps that stand in it or touch it, which
  # the placement check counts as under it.
  set fixed {}
  foreach cell [$block getInsts] {
    set cell_box [$cell getBBox]
    if {[$cell getPlacementStatus] in {FIXED LOCKED FIRM} && ![[$cell getMaster] isBlock] &&
        [$cell_box yMin] <= $top && [$cell_box yMax] >= $bottom &&
        [$cell_box xMax] >= [$box xMin] && [$cell_box xMin] <= [$box xMax]} {
      lappend fixed [list [$cell_box xMin] [$cell_box xMax]]
    }
  }
  set x [$box xMin]
  foreach span [concat [lsort -integer -index 0 $fixed] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span left right
    if {$left > $x} {
      odb::dbBlockage_create $block $x $bottom $left $top
      incr sram_keepouts
    }
    set x [expr {max($x, $right)}]
  }
}
puts "rows under SRAMs kept free: $sram_keepouts blockages"

# PINS BELOW THE PARTITIONS
# The TSV pins of channel N lie on the south edge straight below partition N's own pins, on the
# same layer and with the same shape.
foreach item $partitions {
  set inst [lindex $item 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] == 0} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != [[$inst getBBox] yMin]} {
      continue
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set port [[lindex [$net getBTerms] 0] getName]
    place_pin -pin_name $port -layer [[$shape getTechLayer] getName] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box dy] / 2.0 / $dbu}]] \
      -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  }
}

# CLOCK AND CORE RESET
# core_clk enters in the channel between partitions 1 and 2, where its trunk starts.
set centre_left [expr {[lindex $partition_x 1] + $partition_width}]
set centre_right [lindex $partition_x 2]
place_pin -pin_name core_clk -layer M5 -location [list [expr {($centre_left + $centre_right) / 2}] 0] \
  -force_to_die_boundary
set_io_pin_constraint -pin_names core_rst_n -region bottom:$centre_left-$centre_right

# PINS BY EDGE
# Broadcast, each bit at one height on both edges
set weight_bits [llength [get_ports wbc_in_*]]
set bit_pitch [expr {$partition_height / $weight_bits}]
set bit 0
foreach name [concat wbc_in_valid [lsort -dictionary [port_names wbc_in_data*]]] {
  set y [expr {($bit + 0.5) * $bit_pitch}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [string map {_in_ _out_} $name] -layer M4 -location [list $die_width $y] \
    -force_to_die_boundary
  incr bit
}

# AXI4-Lite above the control end
set_io_pin_constraint -pin_names [port_names {axi_* csr_clk_out csr_rst_n}] \
  -region top:$control_left-$control_right

# Each quarter's data and scan pins above its channel
foreach item $partitions x $partition_x {
  set quarter [lindex $item 0]
  set pins {}
  for {set bit [expr {128 * $quarter}]} {$bit < 128 * ($quarter + 1)} {incr bit} {
    lappend pins "cmp_req_wdata\[$bit\]" "cmp_rsp_rdata\[$bit\]"
  }
  for {set bit [expr {3 * $quarter}]} {$bit < 3 * ($quarter + 1)} {incr bit} {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $pins -region top:$x-[expr {$x + $partition_width}]
}

# Compute port control and test pins in the centre
set centre_pins [port_names {cmp_req_valid cmp_req_ready cmp_req_write cmp_req_addr* cmp_rsp_valid
  cmp_rsp_ready cmp_rsp_error scan_en scan_mode}]
for {set bit [expr {3 * [llength $partitions]}]} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
  lappend centre_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $centre_pins \
  -region top:[expr {[lindex $partition_x 1] + $partition_width / 2}]-[expr {[lindex $partition_x 2] + $partition_width / 2}]

# No pin stands above an SRAM, since a wire there can leave the edge only above M4 and meets the
# SRAM's own grid at once.
set sram_spans {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_spans -exclude [format "top:%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}]]
  }
}
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
  {*}$sram_spans

# WEIGHT BUS CELLS
# Each bit runs straight across at the height of its pins: the cells ahead of its first repeater
# in the west strip, the repeater in the middle lane, the cells behind the last one in the
# east strip. They stay fixed through the first placements, and their nets take no buffer, so
# that placement and the scan chains see the bus where it will be.
set columns [list [expr {($margin_x + [lindex $partition_x 0] - $halo) / 2}] \
  [channel_centre $repeater_channel] [expr {($row_end + $halo + $core_right) / 2}]]
# The first hop is as long as the others, so its driver, an inverter behind the west flop's
# inverting output, takes the repeaters' drive.
proc drive_hop {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {^INVx[0-9p]+_} $master {INVx4_} strong]} {
    error "the weight bus's first hop is driven by $master, not an inverter"
  }
  if {$strong ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $strong]
  }
}

set weight_cells 0
foreach port [port_names wbc_in_*] {
  set net [[$block findBTerm $port] getNet]
  set y [[[$block findBTerm $port] getBBox] yMin]
  set column 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "the weight bus from $port branches or ends before it reaches an output"
    }
    $net setDoNotTouch 1
    set inst [lindex $loads 0]
    if {[string match weight_repeater* [$inst getName]]} {
      incr column
      set x [lindex $columns $column]
      if {$column == 1} {
        drive_hop $previous
      }
    } elseif {$column == 0} {
      set x [lindex $columns 0]
    } else {
      set x [lindex $columns end]
    }
    $inst setLocation [um $x] $y
    $inst setPlacementStatus FIRM
    incr weight_cells
    set previous $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      error "the weight bus from $port ends at [$inst getName]"
    }
    if {[llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
      break
    }
  }
}
puts "weight bus: $weight_cells cells in [llength $columns] columns"

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
report_layout $::env(STAGE_DIR)/report.txt
