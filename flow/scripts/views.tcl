# timing view at one corner, and the abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed partition has its extracted wires, a placed one estimated wires and ideal clocks
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# the model carries the clock's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  source $::env(L0C_COMMON_TCL)
  lassign [placed_areas] cells cell_area macro_area

  # placed cell and macro area, which the top's outline counts
  set handle [open $::env(VIEW_DIR)/$name.area w]
  puts $handle [format "%.1f %.1f" $cell_area $macro_area]
  close $handle
}
