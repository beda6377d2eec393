# vertical routes past the SRAM strips, from the global route's guides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die_width [[$block getDieArea] xMax]

set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" &&
      [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend vertical $layer
  }
}

set handle [open $::env(REPORTS_DIR)/5_corridors.rpt w]
puts $handle [format "%-28s %-5s %8s %8s %8s" strip side width_um routes tracks]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {side x1 x2} [list west 0 [$box xMin] east [$box xMax] $die_width] {
    set nets [dict create]
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set guide_box [$guide getBox]
        if {[lsearch $vertical [$guide getLayer]] >= 0 && [$guide_box yMin] <= $middle &&
            [$guide_box yMax] >= $middle && [$guide_box xMin] >= $x1 && [$guide_box xMax] <= $x2} {
          dict set nets [$net getName] 1
        }
      }
    }
    set tracks 0
    foreach layer $vertical {
      set tracks [expr {$tracks + ($x2 - $x1) / [$layer getPitchX]}]
    }
    puts $handle [format "%-28s %-5s %8.1f %8d %8d" [$inst getName] $side \
                    [expr {double($x2 - $x1) / $dbu}] [dict size $nets] $tracks]
  }
}
close $handle
