# timing view at one corner, and the abstract

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
read_sdc $::env(VIEW_SDC)
set corner $::env(CORNERS)
set name $::env(DESIGN_NAME)

# a routed level is extracted for this corner, a placed one gets estimated wires and ideal clocks
if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  # The platform's layer settings lower the vias to a tenth of the kit's resistance, and the
  # database keeps that, so the cuts get the technology LEF's values back before extraction.
  source $::env(L0C_COMMON_TCL)
  set tech [[ord::get_db] getTech]
  dict for {layer ohms} [cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }

  # The extraction rules hold one nominal model. The slow corner takes its capacitance 12%
  # higher and the fast corner 12% lower, by the unit of the written parasitics.
  set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(VIEW_DIR)/${name}_$corner.spef
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "no capacitance unit in $spef"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle

  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# the model carries the clock's own latency, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}_raw.lef
  source $::env(L0C_COMMON_TCL)
  lassign [placed_areas] cells cell_area macro_area

  # placed cell and macro area, which the top's outline counts
  set handle [open $::env(VIEW_DIR)/$name.area w]
  puts $handle [format "%.1f %.1f" $cell_area $macro_area]
  close $handle
}
