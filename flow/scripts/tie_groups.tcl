# one tie cell for each group of nearby pins on one side of one SRAM or block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size $::env(L0C_TIE_GROUP_SIZE)
set span_limit [expr {$::env(L0C_TIE_GROUP_SPAN) * $dbu}]

# a tie cell has one signal pin, its output
proc tie_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set signals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend signals $iterm
    }
  }
  if {[llength $signals] == 1 && [[lindex $signals 0] isOutputSignal]} {
    return [lindex $signals 0]
  }
  return ""
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# half perimeter of the box round the points
proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# the side of the block that a pin lies on
proc pin_side {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [pin_point $iterm] x y
  set gaps [list S [expr {$y - [$box yMin]}] N [expr {[$box yMax] - $y}] \
              W [expr {$x - [$box xMin]}] E [expr {[$box xMax] - $x}]]
  set side S
  set least ""
  foreach {name gap} $gaps {
    if {$least eq "" || $gap < $least} {
      set side $name
      set least $gap
    }
  }
  return $side
}

# the row beside a block's side nearest to a point on that side, and a spot in it for a cell
proc spot_beside {block_box side x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    switch $side {
      S { set fits [expr {[$box yMax] <= [$block_box yMin] && [$box xMin] <= $x && $x < [$box xMax]}]
          set gap [expr {[$block_box yMin] - [$box yMax]}] }
      N { set fits [expr {[$box yMin] >= [$block_box yMax] && [$box xMin] <= $x && $x < [$box xMax]}]
          set gap [expr {[$box yMin] - [$block_box yMax]}] }
      W { set fits [expr {[$box xMax] <= [$block_box xMin] && [$box yMin] <= $y && $y < [$box yMax]}]
          set gap [expr {[$block_box xMin] - [$box xMax]}] }
      E { set fits [expr {[$box xMin] >= [$block_box xMax] && [$box yMin] <= $y && $y < [$box yMax]}]
          set gap [expr {[$box xMin] - [$block_box xMax]}] }
    }
    if {$fits && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $box]
    }
  }
  if {$best eq ""} {
    return ""
  }
  set box [lindex $best 1]
  switch $side {
    S - N { set x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}] }
    W { set x [expr {[$box xMax] - $width}] }
    E { set x [$box xMin] }
  }
  return [list $x [$box yMin]]
}

# ties that hold one block pin each, by tie cell, block and side
set ties_before 0
set sides [dict create]
foreach inst [$block getInsts] {
  set output [tie_output $inst]
  if {$output eq ""} continue
  incr ties_before
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock]} continue
  set key [list [[$inst getMaster] getName] [[$load getInst] getName] [pin_side $load]]
  dict lappend sides $key [list $inst $load [pin_point $load]]
}

# groups along each side, as many pins as the group size and span allow
set groups {}
dict for {key members} $sides {
  set side [lindex $key 2]
  set axis [expr {$side in {S N} ? 0 : 1}]
  set members [lsort -integer -index [list 2 $axis] $members]
  set group {}
  foreach member $members {
    set points [lmap entry [concat $group [list $member]] {lindex $entry 2}]
    if {[llength $group] > 0 && ([llength $group] >= $group_size || [span_of $points] > $span_limit)} {
      lappend groups [list $side $group]
      set group {}
    }
    lappend group $member
  }
  lappend groups [list $side $group]
}

# The kept tie goes into the first row beside its pins, at their middle. Global placement can
# leave these ties far off, even on the far side of an SRAM.
set unmoved 0
foreach entry $groups {
  lassign $entry side group
  set keep [lindex $group 0 0]
  set keep_net [[tie_output $keep] getNet]
  set points [lmap member $group {lindex $member 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set load_box [[[lindex $group 0 1] getInst] getBBox]
  set spot [spot_beside $load_box $side $x $y [[$keep getMaster] getWidth]]
  if {$spot eq ""} {
    incr unmoved
  } else {
    $keep setLocation {*}$spot
    $keep setPlacementStatus PLACED
  }

  # the router's repair would give each pin its own tie cell again
  if {[llength $group] > 1} {
    $keep setDoNotTouch 1
  }

  foreach member [lrange $group 1 end] {
    lassign $member tie load
    set net [$load getNet]
    $load disconnect
    $load connect $keep_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Every tie net is held to the fanout limit of the constraints and the Liberty, which sign-off
# checks, and not to the group size.
set fanout_limit [sta::max_fanout_check_limit]
if {![string is double -strict $fanout_limit] || $fanout_limit <= 0 || $fanout_limit > 1e6} {
  utl::error FLW 963 "the constraints set no fanout limit (read $fanout_limit)"
}
set ties_after 0
set largest_group 0
set largest_span 0
foreach inst [$block getInsts] {
  set output [tie_output $inst]
  if {$output eq ""} continue
  incr ties_after
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set blocks [lsort -unique [lmap load $loads {
    expr {[[[$load getInst] getMaster] isBlock] ? [[$load getInst] getName] : [continue]}
  }]]
  set span [expr {[llength $loads] > 1 ? [span_of [lmap load $loads {pin_point $load}]] : 0}]
  set largest_group [expr {max($largest_group, [llength $loads])}]
  set largest_span [expr {max($largest_span, $span)}]
  if {[llength $loads] > $fanout_limit} {
    utl::error FLW 960 [format "tie net %s has %d loads, more than the fanout limit of %g" \
                          [$net getName] [llength $loads] $fanout_limit]
  }
  if {[llength $blocks] > 1} {
    utl::error FLW 961 "tie net [$net getName] holds pins of [llength $blocks] blocks: [join $blocks {, }]"
  }
  if {$span > $span_limit} {
    utl::error FLW 962 [format "tie net %s spans %.2f um, more than %.2f um" [$net getName] \
                          [expr {double($span) / $dbu}] $::env(L0C_TIE_GROUP_SPAN)]
  }
}
puts [format "ties: %d before, %d after, %d groups, largest group %d loads, largest span %.2f um, %d with no row beside their pins" \
        $ties_before $ties_after [llength $groups] $largest_group [expr {double($largest_span) / $dbu}] $unmoved]
