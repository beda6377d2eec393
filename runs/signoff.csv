name,figure,value
l0c_quad,bench_close_latency_cycles,18
l0c_quad,bench_cycles,14668
l0c_quad,bench_primitives_per_kcycle,999
l0c_quad,cell_area_um2,310059
l0c_quad,core_area_um2,1.07336e+06
l0c_quad,die_area_um2,1.08048e+06
l0c_quad,excepted_endpoints,0
l0c_quad,exceptions,4
l0c_quad,hold_slack_ns,0.092876
l0c_quad,period_ns,7.5
l0c_quad,power_mw,20.741
l0c_quad,setup_slack_ns,0.783886
l0c_quad,synth_cells,14006
l0c_quad,timed_endpoints,17780
l0c_quad,wire_length_um,957251
