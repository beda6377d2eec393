# the frozen routed top with the ECO partition's views, repaired only where they fail

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(L0C_COMMON_TCL)
read_db $::env(L0C_ECO_START)
set block [ord::get_db_block]
set partition $::env(L0C_PARTITION)

# outline and pins of a master, in a form that compares as text
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
  }
  return [lsort $shapes]
}

# new abstract
# The new LEF is read as a library of its own and each copy swapped to its master. The
# partition keeps its outline and pins, so a change there stops the stage rather than
# leaving wires that end beside the pins.
set lef_copy $::env(OBJECTS_DIR)/${partition}_eco.lef
file mkdir $::env(OBJECTS_DIR)
file copy -force $::env(L0C_ECO_PARTITION_LEF) $lef_copy
read_lef $lef_copy
set new_master [[[ord::get_db] findLib ${partition}_eco] findMaster $partition]
set copies 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {[$old_master getName] ne $partition || $old_master eq $new_master} continue
  if {[master_shapes $old_master] ne [master_shapes $new_master]} {
    utl::error FLW 951 "the new $partition abstract differs from the placed one in outline or pins"
  }
  if {![$inst swapMaster $new_master]} {
    utl::error FLW 952 "[$inst getName] does not take the new $partition abstract"
  }
  incr copies
}
if {$copies == 0} {
  utl::error FLW 953 "no copy of $partition in the start database"
}
puts "eco: $copies copies of $partition take [file tail $::env(L0C_ECO_PARTITION_LEF)]"

# timing on extracted wires, port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(L0C_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/6_eco.spef
  read_spef $::env(OBJECTS_DIR)/6_eco.spef
}

proc corner_slacks {} {
  set slacks {}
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
      if {$worst eq ""} {
        utl::error FLW 954 "no $kind path at the $corner corner"
      }
      lappend slacks ${kind}_$corner $worst
    }
  }
  return $slacks
}

# Slew, capacitance and fanout faults on the nets that reach a partition pin, which alone
# see the new views. The SRAMs' outputs carry a capacitance limit of zero in their Liberty
# and fail everywhere, so faults elsewhere would start a repair that mends nothing.
proc partition_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(L0C_PARTITION)} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  return $nets
}

proc electrical_faults {nets} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set block [ord::get_db_block]
  set faults {}
  foreach {line name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} $text] {
    set name [string map {\\ ""} $name]
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 $slash-1]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      utl::error FLW 955 "no net found for the faulty pin $name"
    }
    if {[dict exists $nets $net]} {
      lappend faults $name
    }
  }
  return $faults
}

extract
set before [corner_slacks]
set faults [llength [electrical_faults [partition_nets]]]
puts "eco: before repair $before, electrical faults at the partitions $faults"
set failing_setup 0
set failing_hold 0
foreach {name slack} $before {
  if {$slack < 0} {
    set failing_[lindex [split $name _] 0] 1
  }
}
set failing [expr {$faults > 0 || $failing_setup || $failing_hold}]

# repair
# Only a miss under the new views starts a round, and each kind of repair runs only for its
# own kind of miss, so that paths that met before are left as they were. Hold is then mended
# to the flow's margin where it failed, not wherever it lies under the margin.
set added 0
set resized 0
set rerouted 0
if {$failing} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  estimate_parasitics -global_routing

  # repair_design takes on the whole design, so all that no partition pin reaches is held
  if {$faults > 0} {
    set nets [partition_nets]
    set held {}
    foreach net [$block getNets] {
      if {![dict exists $nets $net] && [$net getSigType] eq "SIGNAL"} {
        lappend held $net
      }
    }
    foreach inst [$block getInsts] {
      set near 0
      foreach iterm [$inst getITerms] {
        if {[dict exists $nets [$iterm getNet]]} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend held $inst
      }
    }
    foreach object $held {
      $object setDoNotTouch 1
    }
    repair_design
    foreach object $held {
      $object setDoNotTouch 0
    }
  }

  if {$failing_setup} {
    repair_timing_helper -setup
  }
  if {$failing_hold} {
    repair_timing_helper -hold
  }

  # changed cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      lappend changed $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      lappend changed $inst
    }
  }

  # unchanged cells hold their places while the new ones are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # every net with a changed pin is routed again
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set rerouted [dict size $nets]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  foreach {name slack} [corner_slacks] {
    if {$slack < 0} {
      utl::error FLW 956 "$name slack is $slack ns after the repair"
    }
  }
}
puts "eco: $added cells added, $resized resized, $rerouted nets routed again"

write_stage_reports 6_eco [concat [lmap {name slack} $before { string cat "before_${name}_ns " $slack }] \
  [list "partition_electrical_faults_before $faults" "cells_added $added" "cells_resized $resized" "nets_rerouted $rerouted"]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
