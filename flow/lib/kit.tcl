# With more than one corner, each gets its own libraries under the kit's corner name.
proc read_cell_views {corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene {}
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    }
    foreach vt {LVT RVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        # The kit has two releases of the fast RVT gates, of which the later one is read.
        read_liberty {*}$scene \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
      }
    }
  }
}

# Reads the cell views of each corner into one session with no corners of its own, and returns the
# Liberty files by corner for the scenes.
proc read_cell_libraries {corners} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set libraries {}
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
        read_liberty $file
        dict lappend libraries $corner $file
      }
    }
  }
  return $libraries
}

# One scene for each mode and corner, named MODE_CORNER, in the order of the modes and then the
# corners, so that the first scene is the main mode at the slow corner. Commands stay in the main
# mode.
proc define_timing_scenes {modes libraries} {
  foreach mode $modes {
    set_mode $mode
    dict for {corner files} $libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set_mode [lindex $modes 0]
}

# Each mode reads the flow's constraints with flow_mode naming it. Once the tree stands, the port
# budgets count from the registers' mean clock arrival, so every clock is propagated first.
proc read_mode_constraints {modes file} {
  foreach mode $modes {
    set ::flow_mode $mode
    read_sdc -mode $mode $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# Hold repair may take the kit's delay cells, which give two to three times the delay of the
# smallest buffer for about the same area, so that a long pad takes fewer cells. They stay
# barred elsewhere, so that setup repair never takes them for buffers.
proc repair_hold {margin} {
  set delay_cells {}
  foreach vt {L R} {
    foreach size {1 2 3 4} {
      lappend delay_cells HB${size}xp67_ASAP7_75t_$vt
    }
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}
