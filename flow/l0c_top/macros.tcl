# partition row and packet buffer

source $::env(L0C_COMMON_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
lassign [site_size] site_width row_height

# a partition's place in the row is that of the tdc_data ports behind its own
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(L0C_PARTITION)} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[string match tdc_data* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set bits [dict keys [ports_behind $nets tdc_data 4]]
    if {[llength $bits] == 0} {
      utl::error FLW 931 "no tdc_data port reaches [$inst getName]"
    }
    lappend partitions [list [expr {[tcl::mathfunc::min {*}$bits] / 128}] $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}

set x [plan partition_x]
set y [plan partition_y]
foreach entry [lsort -integer -index 0 $partitions] {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts "macros: [$inst getName] quarter [lindex $entry 0] at $x $y"
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + [plan channel]}]
}

# the SRAM pair is centred on the band west of the keep-out, pins facing the link pins
set centre [expr {($die_width - [plan keepout]) / 2}]
set gap $::env(L0C_SRAM_GAP)
set named {}
set total [expr {([llength $srams] - 1) * $gap}]
foreach inst $srams {
  lappend named [list [$inst getName] $inst]
  set total [expr {$total + double([[$inst getMaster] getWidth]) / $dbu}]
}
set x [expr {round(($centre - $total / 2) / $site_width) * $site_width}]
foreach entry [lsort -dictionary -index 0 $named] {
  set inst [lindex $entry 1]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {floor(($die_height - $::env(L0C_NORTH_MARGIN) - $height) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
  puts "macros: [$inst getName] at $x $y MX"
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $gap}]
}
