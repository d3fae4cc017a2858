proc read_cell_views {corner} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The kit has two releases of the fast RVT gates, of which the later one is read.
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
    }
  }
}
