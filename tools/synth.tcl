set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out

# slow corner, cells first since they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
  }
}

# wire estimates and macro sizes
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# cells left to later steps
# Scan flops are swapped in after the floorplan, so synthesis must not use their mux as logic.
# The test-enabled clock gate stays usable because the RTL places it.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# registers as written
# The RTL check of sign-off pairs registers by name and value, so none is joined or dropped,
# and each keeps its polarity unless it resets to 1, which the kit's flops can only store inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# sources
foreach module [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : {}}] {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates
set gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 -digits 3 > $out/paths.txt
report_check_types > $out/electrical.txt

# counts with and without buffers
set cells 0
set cell_area 0.0
set buffers 0
set buffer_area 0.0
set srams 0
set sram_area 0.0
set blocks 0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    incr srams
    set sram_area [expr {$sram_area + $area}]
  } elseif {[get_property $cell is_macro] || $area eq ""} {
    incr blocks
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set counts [open $out/counts.txt w]
puts $counts "cells [expr {$cells + $buffers}]"
puts $counts "cells_without_buffers $cells"
puts $counts [format "cell_area_um2 %.1f" [expr {$cell_area + $buffer_area}]]
puts $counts [format "cell_area_without_buffers_um2 %.1f" $cell_area]
puts $counts "srams $srams"
puts $counts [format "sram_area_um2 %.1f" $sram_area]
puts $counts "hardened_blocks $blocks"
puts $counts [format "worst_slack_ns %.3f" [worst_slack -max]]
puts $counts [format "total_negative_slack_ns %.3f" [total_negative_slack -max]]
close $counts
