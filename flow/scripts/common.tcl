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

# the cells that pass one signal on unchanged or inverted
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# whether a net reaches an asynchronous clear, or a partition's rst_n, through repeaters alone
proc drives_reset {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B" && [is_flop $inst]} {
        return 1
      }
      if {$pin eq "rst_n" && [[$inst getMaster] isBlock]} {
        return 1
      }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# flops of the reset path: those that clear others or feed a partition's reset, and every flop
# behind them on D, such as the stages of a synchronizer
proc reset_flops {} {
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] && [drives_reset [[$inst findITerm Q] getNet]]} {
      lappend queue $inst
    }
  }
  set found [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $found $inst]} continue
    dict set found $inst 1
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set source [$driver getInst]
      if {[is_flop $source]} {
        lappend queue $source
        break
      }
      if {![is_repeater $source]} break
      set net "NULL"
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# the loads of a net past repeaters
proc loads_past_repeaters {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# synchronizers: a flop that samples an input without an input delay, and each flop that alone
# takes its output
proc synchronizer_flops {} {
  with_output_to_variable text {check_setup -verbose -no_input_delay}
  set block [ord::get_db_block]
  set found {}
  foreach {line name} [regexp -all -inline {(?n)^\s+(\S+)\s*$} $text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [loads_past_repeaters [$bterm getNet]] {
      set inst [$iterm getInst]
      while {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D" && [lsearch $found $inst] < 0} {
        lappend found $inst
        set next [loads_past_repeaters [[$inst findITerm Q] getNet]]
        if {[llength $next] != 1} break
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
      }
    }
  }
  return $found
}

# standard cells and their area without fill, and the macros' area
proc placed_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  return [list $cells $cell_area $macro_area]
}

# worst slack at each corner, path reports named after the stage, and the stage's summary
proc write_stage_reports {stage extra} {
  set reports $::env(REPORTS_DIR)
  set corner_lines {}
  foreach corner $::env(CORNERS) {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable ends {
        report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 -digits 3
      }
      set worst ""
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $ends] {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend corner_lines "${kind}_${corner}_ns $worst"
      report_checks -path_delay $delay -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_${kind}_$corner.rpt
    }
  }

  lassign [placed_areas] cells cell_area macro_area
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ns %.3f" [sta::total_negative_slack -min]]
  puts $summary [join [concat $corner_lines $extra] "\n"]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "die_um %.2f %.2f" [expr {double([$die dx]) / $dbu}] \
                   [expr {double([$die dy]) / $dbu}]]
  close $summary
}

# cut layers of the technology LEF with their resistance in ohms
proc cut_resistances {} {
  set handle [open $::env(TECH_LEF)]
  set text [read $handle]
  close $handle
  set cuts [dict create]
  set layer ""
  set is_cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - layer]} {
      set is_cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$is_cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line - ohms]} {
      dict set cuts $layer $ohms
    }
  }
  if {[dict size $cuts] == 0} {
    error "no cut resistance in $::env(TECH_LEF)"
  }
  return $cuts
}
