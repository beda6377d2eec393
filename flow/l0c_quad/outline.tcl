# partition outline from its SRAM strips and cell area

source $::env(L0C_COMMON_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height

# cell area and the scan flops still to come
set cell_area 0.0
set scan_growth 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$twin ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$twin findMTerm SCE] ne "NULL"} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
if {[llength $srams] != 4} {
  utl::error FLW 901 "the partition needs four SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# width: one SRAM strip and its two side corridors
set corridor $::env(L0C_CORRIDOR_WIDTH)
set width [snap_up [expr {$sram_width + 2 * $corridor + 2 * $site_width}] $site_width]

# the channels share the rows that the grown cell area needs
set grown [expr {($cell_area + $scan_growth) * (1 + $::env(L0C_CELL_GROWTH))}]
set row_area [expr {$grown / $::env(L0C_CELL_DENSITY)}]
lassign $::env(L0C_CHANNEL_SHARES) share_a share_b share_n
set south [expr {$::env(L0C_SOUTH_STRIP_ROWS) * $row_height}]
set slot [snap_up $sram_height $row_height]
set channel_a [snap_up [expr {$share_a * $row_area / $width}] $row_height]
set channel_b [snap_up [expr {$share_b * $row_area / $width}] $row_height]
set band_n [snap_up [expr {$share_n * $row_area / $width}] $row_height]

# south to north: strip, S0, channel A, S1, S2, channel B, S3, band N
set sram_y0 [expr {$row_height + $south}]
set channel_a_y [expr {$sram_y0 + $slot}]
set sram_y1 [expr {$channel_a_y + $channel_a}]
set sram_y2 [expr {$sram_y1 + $slot}]
set channel_b_y [expr {$sram_y2 + $slot}]
set sram_y3 [expr {$channel_b_y + $channel_b}]
set band_n_y [expr {$sram_y3 + $slot}]
set height [expr {$band_n_y + $band_n + $row_height}]

# The core stops a site short of the west and east edges, so that the supply pins are the TopMetal1
# straps alone, and a row short of the south and north edges, so that no rail or strap crosses the
# die's edge and the abstract's blockages leave the pins open.
set ::env(DIE_AREA) "0 0 $width $height"
set core_top [expr {$height - $row_height}]
set ::env(CORE_AREA) "$site_width $row_height [expr {$width - $site_width}] $core_top"

# the macro, pin and blockage steps read the plan from the database
foreach {name value} [list sram_y0 $sram_y0 sram_y1 $sram_y1 sram_y2 $sram_y2 sram_y3 $sram_y3 \
                        channel_a_y $channel_a_y channel_b_y $channel_b_y band_n_y $band_n_y \
                        corridor $corridor] {
  odb::dbDoubleProperty_create $block l0c_$name $value
}

puts [format "outline: cells %.0f um2, scan %.0f um2, grown %.0f um2 at %.0f%% growth" \
        $cell_area $scan_growth $grown [expr {100 * $::env(L0C_CELL_GROWTH)}]]
puts [format "outline: rows %.0f um2 at density %.2f, channels A %.1f B %.1f N %.1f um" \
        $row_area $::env(L0C_CELL_DENSITY) $channel_a $channel_b $band_n]
puts [format "outline: die %.2f x %.2f um, SRAM strip %.2f um with corridors of %.2f um" \
        $width $height $sram_width [expr {($width - $sram_width) / 2}]]
