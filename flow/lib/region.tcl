proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The tree builder and the repairs put their cells in no group, and keep them out of fenced
# regions. A new cell whose loads all lie in one group joins that group and moves to the
# middle of its loads, and the drivers of a cell that joins are looked at again, so chains of
# buffers follow their loads in. Cells named in known stay as they are.
proc join_regions_of_loads {known} {
  set block [ord::get_db_block]
  set candidates [$block getInsts]
  set joined 0
  while {[llength $candidates] > 0} {
    set next {}
    foreach inst $candidates {
      if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set group NULL
      set outside 0
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set outside 1
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_group [[$load getInst] getGroup]
          if {$load_group eq "NULL" || ($group ne "NULL" && $load_group ne $group)} {
            set outside 1
          }
          set group $load_group
          set box [[$load getInst] getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr loads
        }
      }
      if {$outside || $group eq "NULL"} {
        continue
      }
      $group addInst $inst
      $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
      incr joined
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend next [$driver getInst]
            }
          }
        }
      }
    }
    set candidates $next
  }
  return $joined
}
