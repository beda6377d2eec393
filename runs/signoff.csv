name,figure,value
l0c_quad,bench_close_latency_cycles,18
l0c_quad,bench_cycles,14668
l0c_quad,bench_primitives_per_kcycle,999
l0c_quad,cell_area_um2,304028
l0c_quad,core_area_um2,1.07336e+06
l0c_quad,die_area_um2,1.08048e+06
l0c_quad,excepted_endpoints,0
l0c_quad,exceptions,4
l0c_quad,hold_slack_ns,0.059477
l0c_quad,period_ns,7.5
l0c_quad,power_mw,20.3864
l0c_quad,setup_slack_ns,1.67544
l0c_quad,synth_cells,14006
l0c_quad,timed_endpoints,17780
l0c_quad,wire_length_um,917447
l0c_quad_eco,bench_close_latency_cycles,18
l0c_quad_eco,bench_cycles,14668
l0c_quad_eco,bench_primitives_per_kcycle,999
l0c_quad_eco,cell_area_um2,315978
l0c_quad_eco,core_area_um2,1.07336e+06
l0c_quad_eco,die_area_um2,1.08048e+06
l0c_quad_eco,eco_changed_cells,713
l0c_quad_eco,eco_changed_over_share,-2233
l0c_quad_eco,excepted_endpoints,0
l0c_quad_eco,exceptions,4
l0c_quad_eco,hold_slack_ns,0.066257
l0c_quad_eco,period_ns,7.5
l0c_quad_eco,power_mw,21.0975
l0c_quad_eco,setup_slack_ns,0.857548
l0c_quad_eco,synth_cells,14610
l0c_quad_eco,timed_endpoints,18188
l0c_quad_eco,wire_length_um,969027
l0c_top,bench_close_latency_cycles,18
l0c_top,bench_cycles,14668
l0c_top,bench_primitives_per_kcycle,999
l0c_top,cell_area_um2,278068
l0c_top,core_area_um2,6.57805e+06
l0c_top,die_area_um2,6.60184e+06
l0c_top,excepted_endpoints,8
l0c_top,exceptions,8
l0c_top,hold_slack_ns,0.071212
l0c_top,max_delays_ns,3
l0c_top,period_ns,7.5
l0c_top,power_mw,106.106
l0c_top,setup_slack_ns,0.240147
l0c_top,synth_cells,12543
l0c_top,timed_endpoints,12538
l0c_top,wire_length_um,1.28835e+06
l0c_top_eco,bench_close_latency_cycles,18
l0c_top_eco,bench_cycles,14668
l0c_top_eco,bench_primitives_per_kcycle,999
l0c_top_eco,cell_area_um2,278068
l0c_top_eco,core_area_um2,6.57805e+06
l0c_top_eco,die_area_um2,6.60184e+06
l0c_top_eco,excepted_endpoints,8
l0c_top_eco,exceptions,8
l0c_top_eco,hold_slack_ns,0.071212
l0c_top_eco,max_delays_ns,3
l0c_top_eco,period_ns,7.5
l0c_top_eco,power_mw,108.765
l0c_top_eco,setup_slack_ns,0.240147
l0c_top_eco,synth_cells,12543
l0c_top_eco,timed_endpoints,12538
l0c_top_eco,wire_length_um,1.28835e+06
