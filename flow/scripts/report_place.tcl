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

set corner_slacks {}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    with_output_to_variable ends {report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 -digits 3}
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $ends] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend corner_slacks [expr {$delay eq "max" ? "setup" : "hold"}]_${corner}_ns $worst
  }
  report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -digits 3 > $reports/3_place_hold_$corner.rpt
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set die [$block getDieArea]
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "setup_wns_ns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns %.3f" [sta::worst_slack -min]]
foreach {name value} $corner_slacks {
  puts $summary "$name $value"
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "die_um %.2f %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $summary
report_design_area

write_def $::env(RESULTS_DIR)/3_place.def
