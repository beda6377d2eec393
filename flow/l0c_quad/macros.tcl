# page SRAMs as four strips, board 0 south, never rotated

source $::env(L0C_COMMON_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
lassign [site_size] site_width row_height

# a memory's board is that of the tdc_data bits nearest its write data
proc board_of {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DIN* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set boards [dict create]
  dict for {bit count} [ports_behind $nets tdc_data] {
    dict incr boards [expr {$bit / 32}] $count
  }
  if {[dict size $boards] == 0} {
    utl::error FLW 902 "no tdc_data port reaches the write data of [$sram getName]"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $boards] 0]
}

# S0 and S2 face north into channels A and B, S1 and S3 face south into them
set orientations {MX R0 MX R0}
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set board [board_of $inst]
  if {[lsearch $placed $board] >= 0} {
    utl::error FLW 903 "two SRAMs trace back to board $board"
  }
  lappend placed $board
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {round(($die_width - $width) / 2 / $site_width) * $site_width}]
  set y [plan sram_y$board]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $orientations $board]
  puts "macros: [$inst getName] board $board at $x $y [lindex $orientations $board]"

  # corridors beside the strip stay free for the vertical routes past it
  foreach {x1 x2} [list 0 $x [expr {$x + $width}] $die_width] {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] \
                    [expr {round($y * $dbu)}] [expr {round($x2 * $dbu)}] \
                    [expr {round(($y + $height) * $dbu)}]]
    $blockage setSoft
  }
}
