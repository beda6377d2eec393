# north-east keep-out

source $::env(L0C_COMMON_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {round([plan keepout] * $dbu)}]
set x1 [expr {[$die xMax] - $side}]
set y1 [expr {[$die yMax] - $side}]
set x2 [$die xMax]
set y2 [$die yMax]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# rows that reach into the square end at its west edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}
puts [format "keep-out: %.2f um square at %.2f %.2f" [expr {double($side) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
