# reports of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $reports/3_place_check_setup.rpt
set handle [open $reports/3_place_check_setup.rpt]
set gaps 0
set section ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: (.*)} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue

  # a pin or port that only a set_max_delay bounds, such as a raw reset into its synchronizer, is timed
  if {[string match "*unconstrained endpoints*" $section]} {
    with_output_to_variable path {report_checks -to [get_pins $name] -format end}
  } elseif {[string match "*missing set_input_delay*" $section]} {
    with_output_to_variable path {report_checks -from [get_ports $name] -format end}
  } else {
    set path ""
  }
  if {[regexp {Slack} $path]} {
    puts "bounded by a path delay: $name"
    continue
  }
  puts "$section $name"
  incr gaps
}
close $handle
if {$gaps > 0} {
  utl::error FLW 920 "the placed design has $gaps ports or pins that no constraint reaches"
}

source $::env(L0C_COMMON_TCL)
write_stage_reports 3_place {}
report_design_area

write_def $::env(RESULTS_DIR)/3_place.def
