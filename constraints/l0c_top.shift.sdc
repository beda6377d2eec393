create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# both ports carry the scan clock, and the 100 ps of skew allowed between them still
# stands, so it is added to the margin between the two clocks both ways
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup 0.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup 0.3
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold 0.15

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift: every scan flop takes its scan input and the memories are held off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# rst_n and reg_rst_n stay asynchronous in shift and reach only the first stage of their own
# synchronizer, which the scan swap keeps plain and off the chains, so only the bound on the
# wire is kept
set raw_resets [get_ports {rst_n reg_rst_n}]
set_max_delay 3.0 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# every other port at 40% of the shift period
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set core_inputs [get_ports {tdc_valid* tdc_data* burst_start burst_end tick40 link_ready scan_en test_mode scan_in*}]
set core_outputs [get_ports {tdc_ready* link_valid link_data* scan_out*}]
set_input_delay {*}$clk_edge -max 16.0 $core_inputs
set_input_delay {*}$clk_edge -min 0.0 $core_inputs
set_output_delay {*}$clk_edge -max 16.0 $core_outputs
set_output_delay {*}$clk_edge -min 0.0 $core_outputs
set_input_delay {*}$reg_clk_edge -max 16.0 $axil_inputs
set_input_delay {*}$reg_clk_edge -min 0.0 $axil_inputs
set_output_delay {*}$reg_clk_edge -max 16.0 $axil_outputs
set_output_delay {*}$reg_clk_edge -min 0.0 $axil_outputs
