# helpers shared by the floorplan and scan hooks

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# bit indexes of ports named base[i] that the fan-in of these nets reaches first, with their counts
proc ports_behind {nets base {depth_limit 12}} {
  set seen [dict create]
  for {set depth 0} {$depth < $depth_limit && [llength $nets] > 0} {incr depth} {
    set votes [dict create]
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[regexp "^$base\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
          dict incr votes $bit
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      foreach input [[$driver getInst] getITerms] {
        set input_net [$input getNet]
        # clock and reset trees lead everywhere and are not followed
        if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getITermCount] < 64} {
          lappend next $input_net
        }
      }
    }
    if {[dict size $votes] > 0} {
      return $votes
    }
    set nets $next
  }
  return {}
}

# the port that a pin reaches through buffers and inverters alone, in either direction
proc port_through_buffers {iterm {depth_limit 4}} {
  set nets [list [$iterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < $depth_limit && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        return $bterm
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set signals {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] || [$pin isOutputSignal]} {
            lappend signals $pin
          }
        }
        if {[llength $signals] != 2 || [[$inst getMaster] isBlock]} continue
        foreach pin $signals {
          if {[$pin getNet] ne $net} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# width and height of the placement site in microns, from the rows once there are any
proc site_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [$block getRows]
  if {[llength $rows] > 0} {
    set site [[lindex $rows 0] getSite]
  } else {
    foreach lib [[ord::get_db] getLibs] {
      set site [$lib findSite $::env(PLACE_SITE)]
      if {$site ne "NULL"} break
    }
  }
  return [list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]
}

# a figure of the floorplan, kept in the database by the outline step
proc plan {name} {
  return [[odb::dbDoubleProperty_find [ord::get_db_block] l0c_$name] getValue]
}
