set flow_lib [file normalize [file dirname [info script]]/../lib]
source $flow_lib/kit.tcl

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_cell_views $::env(VIEW_CORNER)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# BUMP SITES
# The final stage lists each bump's centre and its feed points on one M9 strap of its net. A
# point belongs to the nearest bump on its strap.
set centres {}
set file [open $::env(BUMPS_FILE)]
while {[gets $file line] >= 0} {
  lassign $line net layer x y
  dict lappend centres [list $net $x] $y
}
close $file
set sites {}
set file [open $::env(BUMP_POINTS_FILE)]
while {[gets $file line] >= 0} {
  lassign $line net layer x y
  set nearest {}
  foreach centre [dict get $centres [list $net $x]] {
    if {$nearest eq "" || abs($centre - $y) < abs($nearest - $y)} {
      set nearest $centre
    }
  }
  dict lappend sites [list $net $x $nearest] $y
}
close $file
if {[dict size $sites] == 0} {
  error "no bump feed points in $::env(BUMP_POINTS_FILE)"
}

# The straps of each net, by layer.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        dict lappend straps [list $net [[$box getTechLayer] getName]] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# SUPPLY PINS
# The supply pins of the abstract stand only where the bumps feed the grid: on M9 the strap
# between a bump's outer feed points, and on M8 the straps of the same net right under it. The
# M9 straps that the layout gives as pins over their whole length are taken off.
set pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
dict for {site points} $sites {
  lassign $site net x
  set x_dbu [expr {round($x * $dbu)}]
  set y_low [expr {round([tcl::mathfunc::min {*}$points] * $dbu)}]
  set y_high [expr {round([tcl::mathfunc::max {*}$points] * $dbu)}]
  set m9 {}
  foreach box [dict get $straps [list $net M9]] {
    lassign $box x1 y1 x2 y2
    if {$x1 <= $x_dbu && $x_dbu <= $x2 && $y1 <= $y_low && $y_high <= $y2} {
      set m9 [list $x1 $y_low $x2 $y_high]
    }
  }
  if {$m9 eq ""} {
    error "bump of $net at $x um has no M9 strap under all of its feed points"
  }
  set bpin [odb::dbBPin_create [$block findBTerm $net]]
  odb::dbBox_create $bpin [$tech findLayer M9] {*}$m9
  lassign $m9 pin_x1 pin_y1 pin_x2 pin_y2
  foreach box [dict get $straps [list $net M8]] {
    lassign $box x1 y1 x2 y2
    set low_x [expr {max($x1, $pin_x1)}]
    set low_y [expr {max($y1, $pin_y1)}]
    set high_x [expr {min($x2, $pin_x2)}]
    set high_y [expr {min($y2, $pin_y2)}]
    if {$low_x < $high_x && $low_y < $high_y} {
      odb::dbBox_create $bpin [$tech findLayer M8] $low_x $low_y $high_x $high_y
    }
  }
  $bpin setPlacementStatus FIRM
  incr pins
}
puts "supply pins at $pins bump sites"

# OBSTRUCTIONS
# Every layer in use is taken over the whole outline, so the chip reaches the block only at its
# pins.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/kinross_etc.lef
