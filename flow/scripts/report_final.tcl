# reports of the routed design, on its extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

report_clock_skew -digits 3 > $reports/6_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/6_electrical.rpt

# router markers and antenna faults as the route step left them
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas]

source $::env(L0C_COMMON_TCL)
write_stage_reports 6 [list "router_markers $markers" "antenna_nets $antennas"]
