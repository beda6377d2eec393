create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds scan shift and test mode off. A flow may set TEST_PINS_FREE to leave
# both pins free, so that the scan paths get hold repair as well.
if {![info exists ::env(TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Sign-off holds both pins constant in every mode it times (0 in func, 1 in shift), so
  # their own setup at the functional clock binds nothing. Timed here, it made repair build a
  # fast tree to every scan flop's enable. Hold from them stays timed.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# drive and load
# Fanout 8: sign-off holds every net on this kit to 8 loads, clock nets included, and the
# kit's Liberty gives the same default; a larger figure here would only let the layout build
# nets that sign-off fails (specification, section Placed size; run area-02).
set_max_fanout 8 [current_design]
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# north edge
set north_inputs [get_ports {rst_n scan_en test_mode scan_in* drain_ready close_* csr_rd_valid csr_rd_addr* csr_clear}]
set north_outputs [get_ports {scan_out* drain_valid drain_last drain_data* mark_* csr_rd_ack csr_rd_data*}]
set_input_delay {*}$clk_edge -max 3.5 $north_inputs
set_input_delay {*}$clk_edge -min 0.0 $north_inputs
set_output_delay {*}$clk_edge -max 3.5 $north_outputs
set_output_delay {*}$clk_edge -min 0.0 $north_outputs

# tdc ports, south edge
set tdc_inputs [get_ports {tdc_valid* tdc_data*}]
set_input_delay {*}$clk_edge -max 3.3 $tdc_inputs
set_input_delay {*}$clk_edge -min 0.0 $tdc_inputs

# the partition's clock arrives up to 0.8 ns after the core's clock port, so tdc_ready
# gives that time back to the top
set_output_delay {*}$clk_edge -max 4.1 [get_ports tdc_ready*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports tdc_ready*]
