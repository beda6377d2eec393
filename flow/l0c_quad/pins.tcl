# TDC south in board order, all other ports north

source $::env(L0C_COMMON_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(L0C_PIN_PITCH)

# Metal4 tracks follow the site pitch
lassign [site_size] track row_height

proc place_row {names x y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# ports by group, bits in ascending order
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  switch -glob $base {
    tdc_data { set key [list tdc [expr {$bit / 32}] 1 $bit] }
    tdc_valid { set key [list tdc $bit 0 0] }
    tdc_ready { set key [list tdc $bit 2 0] }
    drain_* { set key [list drain 0 0 $bit] }
    mark_* { set key [list mark 0 0 $bit] }
    close_* { set key [list close 0 0 $bit] }
    csr_* { set key [list csr 0 0 $bit] }
    clk { set key [list clock 0 0 0] }
    rst_n - scan_* - test_mode { set key [list test 0 0 $bit] }
    default { utl::error FLW 904 "no edge planned for port $name" }
  }
  dict lappend groups [lindex $key 0] [list [lrange $key 1 end] $name]
}
proc ordered {groups group} {
  set names {}
  foreach entry [lsort -index 0 -dictionary [dict get $groups $group]] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# south: boards 0 and 1 at the west corridor, boards 2 and 3 at the east one
set tdc [ordered $groups tdc]
set half [expr {[llength $tdc] / 2}]
set west [lrange $tdc 0 [expr {$half - 1}]]
set east [lrange $tdc $half end]
place_row $west [expr {4 * $track}] 0 $pitch
set x [expr {floor(($die_width - 4 * $track - ([llength $east] - 1) * $pitch) / $track) * $track}]
place_row $east $x 0 $pitch

# north: drain_ at the west end, so that the stream of u_quad3 leaves west of the top's keep-out
set north {}
foreach group {drain mark close csr test} {
  lappend north {*}[ordered $groups $group]
}
set x [expr {4 * $track}]
place_row $north $x $die_height $pitch
set drain_end [expr {$x + ([llength [ordered $groups drain]] - 1) * $pitch}]
if {$drain_end > $::env(L0C_DRAIN_REACH)} {
  utl::error FLW 906 "drain_ pins end [format %.2f $drain_end] um from the west edge"
}
set centre [expr {round($die_width / 2 / $track) * $track}]
place_row [ordered $groups clock] [expr {$centre + $pitch}] $die_height $pitch
