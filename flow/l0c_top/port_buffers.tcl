# TDC port buffers in the south strip, each above its own port
# Global placement spreads them into the edge columns beside the partition row when the strip
# under a corridor fills up, and their nets then crowd the ends of the strip. Each is put back
# above its port before legalization.

source $::env(L0C_COMMON_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height
set y [expr {round([plan partition_y] / 2 / $row_height) * $row_height * $dbu}]

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match tdc_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set x [[$bterm getBBox] xMin]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst] || [$inst isFixed]} continue
    $inst setLocation $x [expr {int($y)}]
    incr moved
  }
}
puts "ports: $moved TDC port buffers placed above their ports"
