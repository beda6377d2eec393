create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift: every flop takes its scan input and the memories are held off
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

# every port at 40% of the shift period
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$clk_edge -max 16.0 $inputs
set_input_delay {*}$clk_edge -min 0.0 $inputs
set_output_delay {*}$clk_edge -max 16.0 $outputs
set_output_delay {*}$clk_edge -min 0.0 $outputs
