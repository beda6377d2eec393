# the die fixed at RTL freeze, with the partitions in a row and the keep-out above them

source $::env(L0C_COMMON_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# the top's cells and the partitions
set cell_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(L0C_PARTITION)} {
    lappend partitions $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set count [llength $partitions]
if {$count == 0} {
  utl::error FLW 930 "no instance of $::env(L0C_PARTITION) in the top"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]

# The die was fixed at RTL freeze and the chip integrates it, so it is taken as it stands.
lassign $::env(L0C_DIE_SIZE) width height
if {abs($width - [snap_up $width $site_width]) > 1e-6 || abs($height - [snap_up $height $row_height]) > 1e-6} {
  utl::error FLW 931 "die $width x $height um is off the site grid"
}

# the partitions stand in a row under the keep-out, above the south strip of port buffers
# channels are whole sites, so that every partition pin stays on the top's tracks
set channel [snap_up $::env(L0C_CHANNEL_WIDTH) $site_width]
set margin $::env(L0C_EDGE_MARGIN)
set south [expr {$row_height + $::env(L0C_SOUTH_STRIP_ROWS) * $row_height}]
set row_width [expr {$count * $partition_width + ($count - 1) * $channel + 2 * $margin}]
set keepout [snap_up [expr {$height / 4}] $row_height]
if {$row_width > $width} {
  utl::error FLW 932 "the partition row ($row_width um) is wider than the die ($width um)"
}
if {$south + $partition_height + $channel > $height - $keepout} {
  utl::error FLW 933 "the partitions reach into the keep-out"
}

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $row_height $width [expr {$height - $row_height}]"

# the macro, pin and keep-out steps read the plan from the database
set row_x [expr {round(($width - $row_width + 2 * $margin) / 2 / $site_width) * $site_width}]
foreach {name value} [list partition_x $row_x partition_y $south channel $channel keepout $keepout \
                        band_y [expr {$south + $partition_height + $channel}]] {
  odb::dbDoubleProperty_create $block l0c_$name $value
}

puts [format "outline: die %.2f x %.2f um fixed at RTL freeze, keep-out %.2f um, top cells %.0f um2" \
        $width $height $keepout $cell_area]
puts [format "outline: partition row %.2f of %.2f um" $row_width $width]
