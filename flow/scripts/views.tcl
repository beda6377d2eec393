# timing view at one corner, and the abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the model carries the clock's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # placed cell and macro area, which the top's outline counts
  set handle [open $::env(VIEW_DIR)/$name.area w]
  puts $handle [format "%.1f %.1f" $cell_area $macro_area]
  close $handle
}
