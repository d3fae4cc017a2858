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
