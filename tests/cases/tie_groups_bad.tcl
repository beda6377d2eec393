# the placed partition with one bad tie net, for the tie hook's checks
# L0C_TIE_CASE names the case: size leaves the netlist as it is and is run with a group size
# over the fanout limit, blocks moves a pin of a second SRAM onto a tie, and span moves the pin
# at the far end of the same SRAM onto it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]

set first [[$block findInst {g_board\[0\].u_sram.u_macro}] findITerm {A_BIST_BM[0]}]
switch $::env(L0C_TIE_CASE) {
  size {
    set moved NULL
  }
  blocks {
    set moved [[$block findInst {g_board\[1\].u_sram.u_macro}] findITerm {A_BIST_BM[0]}]
  }
  span {
    set moved [[$block findInst {g_board\[0\].u_sram.u_macro}] findITerm {A_BIST_BM[31]}]
  }
}
if {$moved ne "NULL"} {
  $moved disconnect
  $moved connect [$first getNet]
}

source $::env(PRE_RESIZE_TCL)
