# pins by edge, TDC below the placed partitions

source $::env(L0C_COMMON_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pitch $::env(L0C_PIN_PITCH)
lassign [site_size] track row_height

# south: each TDC port straight below the partition pin that it feeds or is fed by
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(L0C_PARTITION)} continue
  foreach iterm [$inst getITerms] {
    if {![string match tdc_* [[$iterm getMTerm] getName]]} continue
    set port [port_through_buffers $iterm]
    if {$port eq ""} {
      utl::error FLW 932 "no port reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$port getName] -layer Metal4 -location [list $x 0] -force_to_die_boundary
    lappend placed [$port getName]
  }
}

proc place_row {names layer x y step_x step_y} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# north: AXI4-Lite from the west end, the link centred over the packet buffer
set axi [ports_matching $block {axil_*}]
set link [ports_matching $block {link_*}]
place_row $axi Metal4 [expr {4 * $track}] $die_height $pitch 0
set centre [expr {($die_width - [plan keepout]) / 2}]
set x [expr {round(($centre - [llength $link] * $pitch / 2) / $track) * $track}]
place_row $link Metal4 $x $die_height $pitch 0

# west: timing inputs, then clocks, resets and test, in the band north of the partitions
set west [concat [ports_matching $block {burst_* tick40}] \
            [ports_matching $block {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out*}]]
# four Metal3 tracks apart
set west_pitch [expr {4 * 0.42}]
set band_y [plan band_y]
set y [expr {($band_y + $die_height - [llength $west] * $west_pitch) / 2}]
place_row $west Metal3 0 $y 0 $west_pitch

set all [concat $placed $axi $link $west]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $all [$bterm getName]] < 0} {
    utl::error FLW 933 "no edge planned for port [$bterm getName]"
  }
}
