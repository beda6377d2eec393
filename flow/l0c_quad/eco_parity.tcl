source $::env(SCRIPTS_DIR)/load.tcl
source $::env(L0C_COMMON_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START).odb
read_sdc $::env(ECO_START).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set layout [expr {![info exists ::env(ECO_NETLIST)]}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
set join_reach [expr {60 * $dbu}]
set ::added {}
set ::registers {}
set ::anchors [dict create]

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "no cell $name"
  }
  return $cell
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  if {[dict exists $::anchors $inst]} {
    return [dict get $::anchors $inst]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_location {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has neither driver nor port"
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc new_net {name {type SIGNAL}} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType $type
  return $net
}

# a new cell; connections as pin and net pairs, placed where given or between its inputs
proc add_cell {cell name connections {location {}}} {
  if {[$::block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set points {}
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$cell has no pin $pin"
    }
    $iterm connect $net
    if {[$iterm isInputSignal]} {
      lappend points [net_location $net]
    }
  }
  if {$location eq ""} {
    set location [mean $points]
  }
  dict set ::anchors $inst $location
  lappend ::added $inst
  return $inst
}

# a gate whose output gets a new net named after the instance, which is returned
proc add_gate {cell name inputs {location {}}} {
  set inst [add_cell $cell $name $inputs $location]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [new_net ${name}_out]
      $iterm connect $net
      return $net
    }
  }
  error "$cell has no output"
}

# a new scan register, which joins the scan chain of a neighbour just ahead of it
proc add_flop {name q_name d location neighbour} {
  set neighbour_scan_in [$neighbour findITerm SCD]
  if {$neighbour_scan_in eq "NULL" || [$neighbour_scan_in getNet] eq "NULL"} {
    error "[$neighbour getName] is on no scan chain"
  }
  set inst [add_cell sg13g2_sdfrbpq_1 $name [expr {$d eq "" ? {} : [list D $d]}] $location]
  set q [new_net $q_name]
  [$inst findITerm Q] connect $q
  [$inst findITerm SCD] connect [$neighbour_scan_in getNet]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  $neighbour_scan_in disconnect
  $neighbour_scan_in connect $q
  lappend ::registers $inst
  return $inst
}

# odd parity of a list of nets by a tree of two-input gates; the last stage is drawn twice,
# once inverted, and both outputs are returned
proc parity_tree {prefix nets} {
  set level 1
  while {[llength $nets] > 2} {
    set next {}
    set index 0
    foreach {first second} $nets {
      if {$second eq ""} {
        lappend next $first
      } else {
        lappend next [add_gate sg13g2_xor2_1 ${prefix}_xor${level}_$index [list A $first B $second]]
      }
      incr index
    }
    set nets $next
    incr level
  }
  lassign $nets first second
  return [list \
    [add_gate sg13g2_xor2_1 ${prefix}_odd [list A $first B $second]] \
    [add_gate sg13g2_xnor2_1 ${prefix}_even [list A $first B $second]]]
}

# registers that a pin reaches through logic
proc registers_reached {iterm {depth_limit 10}} {
  set reached [dict create]
  set pins [list $iterm]
  for {set depth 0} {$depth < $depth_limit && [llength $pins] > 0} {incr depth} {
    set next {}
    foreach pin $pins {
      set inst [$pin getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set reached [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend next $load
          }
        }
      }
    }
    set pins $next
  }
  if {[llength $pins] > 0} {
    error "logic behind [[$iterm getInst] getName] is deeper than $depth_limit cells"
  }
  return [dict keys $reached]
}

# the net after a port's input buffer, antenna cells aside
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    if {[$cell getType] eq "CORE_ANTENNACELL" || [string match *antenna* [$cell getName]]} continue
    lappend buffers [$iterm getInst]
  }
  if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[[lindex $buffers 0] getMaster] getName]]} {
    error "port $name does not enter through one buffer"
  }
  return [pin_net [lindex $buffers 0] X]
}

proc repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [regexp {inv_} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc distance {net location} {
  lassign [net_location $net] x y
  return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
}

# the nearest net of a list to a location
proc nearest {nets location} {
  set best ""
  foreach net $nets {
    if {$best eq "" || [distance $net $location] < [distance $best $location]} {
      set best $net
    }
  }
  return $best
}

# Sinks join a net of the sample pin's tree at the sample's depth and polarity, if one with room
# lies within reach. Otherwise they get a new repeater like the one that drives the sample, on
# the nearest net with room one level up, so that they sit as deep in the tree as the sample.
proc tree_net {sample name count location} {
  set net [$sample getNet]
  set root $net
  while {[driver_of $root] ne "" && [repeater [[driver_of $root] getInst]]} {
    set root [[input_of [[driver_of $root] getInst]] getNet]
  }
  set level($root) [list 0 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    lassign $level($current) depth polarity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![info exists level([$output getNet])]} {
          set level([$output getNet]) [list [expr {$depth + 1}] [expr {$polarity ^ [inverting $inst]}]]
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$root eq $net} {
    error "the net of [[$sample getInst] getName]/[[$sample getMTerm] getName] is driven by no repeater"
  }
  set leaf_driver [[driver_of $net] getInst]
  set parent [[input_of $leaf_driver] getNet]
  set same {}
  set above {}
  foreach candidate [array names level] {
    if {$level($candidate) eq $level($net) && [loads $candidate] + $count <= $::fanout_limit} {
      lappend same $candidate
    }
    if {$level($candidate) eq $level($parent) && [loads $candidate] < $::fanout_limit} {
      lappend above $candidate
    }
  }
  set join [nearest $same $location]
  set pin "[[$sample getInst] getName]/[[$sample getMTerm] getName]"
  if {$join ne "" && [distance $join $location] <= $::join_reach} {
    puts "ECO: $count sinks like $pin join [$join getName]"
    return $join
  }
  set hang [nearest $above $location]
  if {$hang eq ""} {
    error "no room in the tree of [[$sample getInst] getName]/[[$sample getMTerm] getName]"
  }
  puts "ECO: $count sinks like $pin get $name on [$hang getName]"
  set buffer [add_cell [[$leaf_driver getMaster] getName] $name [list A $hang] $location]
  set output [new_net [string map {buf_ net_} $name] [$net getSigType]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# clock and reset of new registers, in groups of up to eight, from a neighbour's trees
proc join_trees {flops neighbour tag} {
  set group 0
  for {set first 0} {$first < [llength $flops]} {incr first $::fanout_limit} {
    set members [lrange $flops $first [expr {$first + $::fanout_limit - 1}]]
    set location [mean [lmap flop $members {centre $flop}]]
    foreach {pin prefix} {CLK clkbuf_eco RESET_B rstbuf_eco} {
      set net [tree_net [$neighbour findITerm $pin] ${prefix}_${tag}_$group [llength $members] $location]
      foreach flop $members {
        [$flop findITerm $pin] connect $net
      }
    }
    incr group
  }
}

proc frozen_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# new and repair cells go to free sites near where they stand; every frozen cell is locked from
# the first placement to the end, because the router too moves unlocked neighbours
proc place_new_cells {} {
  foreach inst [frozen_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::held $inst
    }
  }
  foreach inst [dict keys $::new_cells] {
    if {[dict exists $::anchors $inst] && ![$inst isPlaced]} {
      lassign [dict get $::anchors $inst] x y
      set cell [$inst getMaster]
      $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement
}

# wires of every net that meets a new cell are routed again
proc release_wires {} {
  set count 0
  foreach inst [dict keys $::new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  puts "ECO: wires of $count nets released"
}

proc note_new_cells {} {
  set ::new_cells [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::frozen [$inst getName]]} {
      dict set ::new_cells $inst 1
    }
  }
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "ECO $stage, $corner corner, $delay:"
      report_checks -path_delay $delay -corner $corner -group_path_count 3 -format end -digits 3
    }
  }
}

proc esc {text} {
  return [string map {[ \\[ ] \\]} $text]
}

set ::new_cells [dict create]
if {$layout} {
  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental
}
set ::frozen [dict create]
foreach inst [$block getInsts] {
  dict set ::frozen [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set ::held {}

# input checkers: the parity of each word, the good word's valid and the parity event
for {set board 0} {$board < 4} {incr board} {
  set check [esc "g_board\[$board\].u_input_check"]
  set ready_flop [find_inst "$check.ready_q\$_DFF_PN0_"]
  set held_flop [find_inst "$check.held_event\$_DFF_PN0_"]
  set ready [pin_net $ready_flop Q]

  set data {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend data [port_net "tdc_data\[[expr {32 * $board + $bit}]\]"]
  }
  lassign [parity_tree parity_board$board $data] odd even

  set valid [port_net "tdc_valid\[$board\]"]
  set moved {}
  foreach iterm [$valid getITerms] {
    if {![$iterm isInputSignal]} continue
    set reached [registers_reached $iterm]
    if {[lsearch -exact $reached [$held_flop getName]] < 0} {
      lappend moved $iterm
    } elseif {[llength $reached] > 1} {
      error "a load of tdc_valid\[$board\] feeds held_event and other registers: $reached"
    }
  }
  if {[llength $moved] == 0} {
    error "no load of tdc_valid\[$board\] feeds the entries"
  }
  set good [add_gate sg13g2_and2_1 parity_board${board}_valid [list A $valid B $odd]]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $good
  }

  set event_d [add_gate sg13g2_and3_1 parity_board${board}_event [list A $valid B $ready C $even]]
  set event_flop [add_flop "$check.parity_event\$_DFF_PN0_" "$check.parity_event" $event_d [centre $ready_flop] \
    $ready_flop]
  join_trees [list $event_flop] $ready_flop board$board
  set parity_event($board) [pin_net $event_flop Q]
  puts "board $board: parity over 32 inputs, [llength $moved] valid loads moved to the good valid"
}

# counters: PARITY[b], 16-bit saturating, with the clear
set clear [pin_net [find_inst "u_csr.clear\$_DFF_PN0_"] Q]
for {set board 0} {$board < 4} {incr board} {
  set neighbours [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {find_inst [esc "u_csr.late_count\[$board\]\[$bit\]\$_DFFE_PN0P_"]}]

  set flops {}
  set count {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set name [esc "u_csr.parity_count\[$board\]\[$bit\]"]
    set flop [add_flop "$name\$_DFFE_PN0P_" $name {} [centre [lindex $neighbours $bit]] \
      [lindex $neighbours $bit]]
    lappend flops $flop
    lappend count [pin_net $flop Q]
  }
  join_trees $flops [lindex $neighbours 0] count$board

  # each bit flips when the step and every bit below it are 1, from short prefixes of each
  # quarter and of the full quarters below it
  set full {}
  set prefix {}
  foreach quarter {0 1 2 3} {
    set bits [lrange $count [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]
    lassign $bits b0 b1 b2 b3
    set name parity_count${board}_q$quarter
    lappend full [add_gate sg13g2_and4_1 ${name}_full [list A $b0 B $b1 C $b2 D $b3]]
    lappend prefix [list {} $b0 [add_gate sg13g2_and2_1 ${name}_low2 [list A $b0 B $b1]] \
      [add_gate sg13g2_and3_1 ${name}_low3 [list A $b0 B $b1 C $b2]]]
  }
  lassign $full f0 f1 f2 f3
  set saturated [add_gate sg13g2_and4_1 parity_count${board}_saturated [list A $f0 B $f1 C $f2 D $f3]]
  set middle [mean [lmap flop $flops {centre $flop}]]
  set step [add_gate sg13g2_nor2b_1 parity_count${board}_step [list A $saturated B_N $parity_event($board)] $middle]
  set below [list {} $f0 [add_gate sg13g2_and2_1 parity_count${board}_full2 [list A $f0 B $f1]] \
    [add_gate sg13g2_and3_1 parity_count${board}_full3 [list A $f0 B $f1 C $f2]]]

  for {set bit 0} {$bit < 16} {incr bit} {
    set quarter [expr {$bit / 4}]
    set position [expr {$bit % 4}]
    if {$position == 0} {
      if {$quarter == 0} {
        set quarter_step $step
      } else {
        set quarter_step [add_gate sg13g2_and2_1 parity_count${board}_step_q$quarter [list A $step B [lindex $below $quarter]]]
      }
      set flip $quarter_step
    } else {
      set flip [add_gate sg13g2_and2_1 parity_count${board}_flip$bit \
        [list A $quarter_step B [lindex $prefix $quarter $position]]]
    }
    set at [centre [lindex $flops $bit]]
    set keep [add_gate sg13g2_xnor2_1 parity_count${board}_keep$bit [list A [lindex $count $bit] B $flip] $at]
    set next [add_gate sg13g2_nor2_1 parity_count${board}_next$bit [list A $clear B $keep] $at]
    [[lindex $flops $bit] findITerm D] connect $next
  }
  set parity_count($board) $count
}

# read: address 3 of a board gives its PARITY on the low half, where the old select gives 0
set address {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend address [pin_net [find_inst [esc "u_csr.request_addr\[$bit\]\$_DFF_PN0_"]] Q]
}
set upper_zero [add_gate sg13g2_nor2_1 parity_read_upper_zero [list A [lindex $address 2] B [lindex $address 3]]]
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit % 8 == 0} {
    set select [add_gate sg13g2_and3_1 parity_read_select[expr {$bit / 8}] \
      [list A [lindex $address 0] B [lindex $address 1] C $upper_zero]]
  }
  set flop [find_inst [esc "u_csr.read_data\[$bit\]\$_DFF_PN0_"]]
  set old [pin_net $flop D]
  set at [centre $flop]
  set word [add_gate sg13g2_mux4_1 parity_read_word$bit [list \
    A0 [lindex $parity_count(0) $bit] A1 [lindex $parity_count(1) $bit] \
    A2 [lindex $parity_count(2) $bit] A3 [lindex $parity_count(3) $bit] \
    S0 [lindex $address 4] S1 [lindex $address 5]] $at]
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect [add_gate sg13g2_a21o_1 parity_read_data$bit [list A1 $select A2 $word B1 $old] $at]
}

puts "ECO netlist edit: [llength $::added] cells added"

if {!$layout} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_NETLIST)
  exit
}

# first placement and global route of the edit
note_new_cells
place_new_cells
release_wires
global_route -end_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_slack "global route"

# repair of the new logic only; frozen cells are neither sized nor moved
# Only ends that miss the hold margin are padded, and the margin is kept below the flow's
# 0.1 ns, because frozen paths that met hold at sign-off with less would get buffers too.
set hold_margin 0.03
foreach inst [frozen_cells] {
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_design

# The new logic is repaired to the setup margin that the ECO partition had in release 1.0. With
# 0.05 ns the parity trees, which hang on the frozen TDC port buffers, met with only 0.38 ns.
repair_timing -setup -skip_cell_moves -setup_margin 0.8
repair_timing -hold -skip_cell_moves -hold_missed_only -hold_margin $hold_margin

# new registers get the flow's own hold margin, because hold at the TDC inputs shrinks further
# at the top, where the partition's clock arrives after the top's
foreach flop $::registers {
  set pin [get_pins "[$flop getName]/D"]
  for {set pad 0} {$pad < 3 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {incr pad} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
  }
}
note_new_cells
place_new_cells
release_wires
global_route -end_incremental
foreach inst [frozen_cells] {
  $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_slack "repair"
puts "ECO: [dict size $::new_cells] cells added, [llength $::added] of them by the edit"

# detailed route, antennas, fillers
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas] > 0} {
  repair_antennas
  note_new_cells
  place_new_cells
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# frozen cells back to their own status, each checked against its start
foreach inst $::held {
  $inst setPlacementStatus PLACED
}
set moved 0
set resized 0
foreach inst [frozen_cells] {
  lassign [dict get $::frozen [$inst getName]] location orient cell
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "ECO: [$inst getName] moved from $location $orient to [$inst getLocation] [$inst getOrient]"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $cell} {
    incr resized
  }
}
set removed [expr {[dict size $::frozen] - [llength [frozen_cells]]}]
puts "ECO: frozen cells moved $moved, resized $resized, removed $removed"
if {$moved > 0} {
  error "ECO: $moved frozen cells moved"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
