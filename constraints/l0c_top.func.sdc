create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name reg_clk -period 15.0 -waveform {0.0 7.5} [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the integration allows up to 100 ps of skew between the clk and reg_clk ports, which
# the timer can't see, so it is added to the margin between the two clocks both ways
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup 0.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup 0.3
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold 0.15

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
set reg_clk_edge [at_mean_arrival reg_clk]

# raw resets
# rst_n and reg_rst_n are asynchronous and reach only the first stage of their own
# synchronizer. The bound keeps that wire short, and hold has no meaning there.
set raw_resets [get_ports {rst_n reg_rst_n}]
set_max_delay 3.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# tdc ports
set_input_delay {*}$clk_edge -max 3.0 [get_ports {tdc_valid* tdc_data*}]
set_input_delay {*}$clk_edge -min 0.0 [get_ports {tdc_valid* tdc_data*}]
set_output_delay {*}$clk_edge -max 3.0 [get_ports tdc_ready*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports tdc_ready*]

# timing inputs
set timing_inputs [get_ports {burst_start burst_end tick40}]
set_input_delay {*}$clk_edge -max 4.1 $timing_inputs
set_input_delay {*}$clk_edge -min 0.0 $timing_inputs

# link
set link_outputs [get_ports {link_valid link_data*}]
set_output_delay {*}$clk_edge -max 3.4 $link_outputs
set_output_delay {*}$clk_edge -min 0.0 $link_outputs
set_input_delay {*}$clk_edge -max 3.4 [get_ports link_ready]
set_input_delay {*}$clk_edge -min 0.0 [get_ports link_ready]

# axi4-lite on reg_clk
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$reg_clk_edge -max 7.5 $axil_inputs
set_input_delay {*}$reg_clk_edge -min 0.0 $axil_inputs
set_output_delay {*}$reg_clk_edge -max 7.5 $axil_outputs
set_output_delay {*}$reg_clk_edge -min 0.0 $axil_outputs

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$clk_edge -max 3.0 $test_inputs
set_input_delay {*}$clk_edge -min 0.0 $test_inputs
set_output_delay {*}$clk_edge -max 3.0 [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports scan_out*]
