# port budgets from the built tree, then the repair that the tree step left out
set ::clock_tree_built 1
read_sdc $::env(L0C_SDC_FILE)
if {[info exists ::env(L0C_CORNER_RC_TCL)]} {
  source $::env(L0C_CORNER_RC_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
