# SRAM clock pins tapped ahead of the registers, then the repair that follows every tree

source $::env(L0C_COMMON_TCL)
source $::env(L0C_ARRIVALS_TCL)

# nets of the built tree, with their drivers, from the clock port through repeaters
proc tree_nets {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $output]
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc sinks_on {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

if {[info exists ::l0c_early_pins] && [llength $::l0c_early_pins] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(L0C_EARLY_CLOCK_REACH) * $dbu}]

  set groups [dict create]
  foreach iterm $::l0c_early_pins {
    dict lappend groups [$iterm getInst] $iterm
  }
  set candidates {}
  foreach entry [tree_nets $::env(L0C_EARLY_CLOCK_PORT)] {
    lassign $entry net driver
    set at [rising_arrival [sta::db_to_sta_pin $driver] slow]
    if {$at ne ""} {
      lappend candidates [list $net $driver $at]
    }
  }
  set target [expr {[mean_arrival $::env(L0C_EARLY_CLOCK_PORT) slow] - $::env(L0C_EARLY_CLOCK_LEAD)}]

  # Each SRAM gets a buffer of its own beside its clock pins, fed from the tree net whose arrival
  # lies nearest to the target, so that the tree's own nets take one more input only.
  dict for {inst iterms} $groups {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net driver at
      lassign [$driver getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach || [sinks_on $net] >= 8} continue
      set miss [expr {abs($at - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $net $miss]
      }
    }
    if {$best eq ""} {
      utl::error FLW 941 "no tree net within reach of the clock pins of [$inst getName]"
    }
    set pins {}
    foreach iterm $iterms {
      $iterm connect [lindex $best 0]
      lappend pins [sta::db_to_sta_pin $iterm]
    }
    insert_buffer -load_pins $pins -buffer_cell $::env(L0C_EARLY_CLOCK_CELL) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock -net_name sram_clock
  }
  estimate_parasitics -placement
  foreach iterm $::l0c_early_pins {
    puts [format "clocks: %s/%s %.3f ns at slow, target %.3f ns" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [rising_arrival [sta::db_to_sta_pin $iterm] slow] $target]
  }
}

source $::env(L0C_CTS_REPAIR_TCL)
