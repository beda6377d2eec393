# scan chains by location, scan_in[k] to scan_out[k]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  utl::error FLW 910 "no scan_in ports"
}

source $::env(L0C_COMMON_TCL)

# clock domain: the port that a flop's clock comes from, through gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops not yet on a chain, in bands that run east and west in turn
lassign [site_size] site_width row_height
set band [expr {10 * $row_height}]
set flops {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {int($y / $dbu / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  lappend flops [list $domain $row $along $inst]
}

# at a top, scan_in first feeds the partitions; the segment ends in their clock domain
proc load_past_buffers {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [$iterm getInst]
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend outputs $pin
      }
    }
    if {[[$inst getMaster] isBlock] || $inputs != 1 || [llength $outputs] != 1} {
      return $iterm
    }
    foreach next [[[lindex $outputs 0] getNet] getITerms] {
      if {[$next isInputSignal]} {
        set iterm $next
        break
      }
    }
  }
  return $iterm
}
set follow_domain ""
set first_head [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getNet]
if {$first_head ne "NULL"} {
  foreach iterm [$first_head getITerms] {
    if {![$iterm isInputSignal]} continue
    set clock_pin [[[load_past_buffers $iterm] getInst] findITerm clk]
    if {$clock_pin ne "NULL"} {
      set follow_domain [clock_port [$clock_pin getNet]]
    }
  }
}
set keyed {}
foreach entry $flops {
  lappend keyed [list [expr {[lindex $entry 0] eq $follow_domain}] {*}$entry]
}
set flops {}
foreach entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer [lsort -index 3 -integer $keyed]]]] {
  lappend flops [lrange $entry 1 end]
}

# the constant that drove scan_out goes, with every cell that only fed it
proc remove_dead_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    remove_dead $net
  }
}

proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    remove_dead_inst [$driver getInst]
  }
}

proc scan_net {block inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $output connect $net
  }
  return [$output getNet]
}

# a latch open while the launching clock is low holds the data for the next domain
proc lockup_latch {block data clock_net near} {
  lassign $::env(L0C_TIE_HIGH) tie_name tie_pin
  set name "scan_lockup_[incr ::scan_lockup_count]"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(L0C_LOCKUP_LATCH)] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_name] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  set output [odb::dbNet_create $block ${name}_q]
  [$tie findITerm $tie_pin] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $output
  lassign [$near getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

set buffer ""
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] && [string match *buf* [get_name $cell]]} {
    if {$buffer eq "" || [get_property $cell area] < [get_property $buffer area]} {
      set buffer $cell
    }
  }
}
set buffer_master [[ord::get_db] findMaster [get_name $buffer]]

set count [llength $flops]
set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
foreach index $chains {
  set first [expr {$index * $length}]
  set chain [lrange $flops $first [expr {min($first + $length, $count) - 1}]]

  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $head
  }
  set loads {}
  foreach iterm [$head getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # The port gets a buffer of its own, since the chain joins the port net after port buffering.
  # It is kept from timing repair, which would otherwise take it out.
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  $port_buffer setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
  $port_buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $head
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $port_buffer setDoNotTouch 1

  set domain ""
  set clock_net "NULL"
  set lockups 0
  foreach entry $chain {
    set inst [lindex $entry 3]
    if {$domain ne "" && [lindex $entry 0] ne $domain} {
      set net [lockup_latch $block $net $clock_net $inst]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [scan_net $block $inst]
    set domain [lindex $entry 0]
    set clock_net [[$inst findITerm CLK] getNet]
  }
  if {[llength $loads] > 0 && $domain ne "" && $domain ne $follow_domain} {
    set net [lockup_latch $block $net $clock_net [lindex $chain end 3]]
    incr lockups
  }

  if {[llength $loads] > 0} {
    # at a top the old loads of scan_in, the partitions, follow the own segment
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    # in a partition the segment drives scan_out, which the netlist ties off
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set old [driver_of $port_net]
    if {$old ne ""} {
      $old disconnect
      remove_dead_inst [$old getInst]
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $driver setLocation [[$port getBBox] xMin] [[$port getBBox] yMin]
    $driver setPlacementStatus PLACED
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $port_net
      }
    }
  }
  puts "scan: chain $index has [llength $chain] flops and $lockups lockup latches"
}
