# 3:2 outline from the target utilization over the core less the keep-out

source $::env(L0C_COMMON_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# the top's cells, the scan flops still to come, and the macros
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(L0C_PARTITION)} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$twin findMTerm SCE] ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
}
set count [llength $partitions]
if {$count == 0} {
  utl::error FLW 930 "no instance of $::env(L0C_PARTITION) in the top"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
lassign $::env(L0C_PARTITION_AREAS) partition_cells partition_srams

# utilization counts placed cells of both levels and every SRAM; growth covers scan, repair and the tree
set top_grown [expr {($cell_area + $scan_growth) * (1 + $::env(L0C_CELL_GROWTH))}]
set partition_grown [expr {$partition_cells * (1 + $::env(L0C_PARTITION_GROWTH))}]
set used [expr {$top_grown + $count * ($partition_grown + $partition_srams) + $sram_area}]
set aspect $::env(L0C_ASPECT)

# Die W x H with W = aspect H. The core stops a row short of the south and north edges, so that the
# Metal1 rails of its outer rows end inside the die, and the keep-out square of side H/4 is not
# counted, which gives (aspect - 1/16) H^2 - 2 aspect row H = used / utilization.
set quadratic [expr {$aspect - 1.0 / 16}]
set linear [expr {$aspect * $row_height}]
set height [expr {($linear + sqrt($linear ** 2 + $quadratic * $used / $::env(L0C_UTILIZATION))) / $quadratic}]
set bound "utilization"

# the partitions stand in a row under the keep-out, above the south strip of port buffers
# channels are whole sites, so that every partition pin stays on the top's tracks
set channel [snap_up $::env(L0C_CHANNEL_WIDTH) $site_width]
set margin $::env(L0C_EDGE_MARGIN)
set south [expr {$row_height + $::env(L0C_SOUTH_STRIP_ROWS) * $row_height}]
set row_width [expr {$count * $partition_width + ($count - 1) * $channel + 2 * $margin}]
if {$row_width > $aspect * $height} {
  set height [expr {$row_width / $aspect}]
  set bound "partition row width"
}
set column [expr {($south + $partition_height + $channel) / 0.75}]
if {$column > $height} {
  set height $column
  set bound "partition height under the keep-out"
}
set height [snap_up $height $row_height]
set width [snap_up [expr {$aspect * $height}] $site_width]
set keepout [snap_up [expr {$height / 4}] $row_height]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $row_height $width [expr {$height - $row_height}]"

# the macro, pin and keep-out steps read the plan from the database
set row_x [expr {round(($width - $row_width + 2 * $margin) / 2 / $site_width) * $site_width}]
foreach {name value} [list partition_x $row_x partition_y $south channel $channel keepout $keepout \
                        band_y [expr {$south + $partition_height + $channel}]] {
  odb::dbDoubleProperty_create $block l0c_$name $value
}

set core_less_keepout [expr {$width * ($height - 2 * $row_height) - $keepout * $keepout}]
puts [format "outline: top cells %.0f um2, scan %.0f um2, grown %.0f um2" $cell_area $scan_growth $top_grown]
puts [format "outline: %d partitions of %.0f um2 placed cells and %.0f um2 SRAM, %.0f um2 top SRAM" \
        $count $partition_cells $partition_srams $sram_area]
puts [format "outline: %.0f um2 counted, die %.2f x %.2f um, keep-out %.2f um, set by %s" \
        $used $width $height $keepout $bound]
puts [format "outline: utilization %.1f%% of the core less the keep-out, partition row %.2f of %.2f um" \
        [expr {100 * $used / $core_less_keepout}] $row_width $width]
