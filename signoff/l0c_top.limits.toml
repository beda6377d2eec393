# l0c_top: the core, with four l0c_quad partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["tdc_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["burst_start", "burst_end", "tick40"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_primitives_per_kcycle"
min = 990

[[goal]]
figure = "bench_max_close_latency_cycles"
max = 22

# outline fixed at RTL freeze: 3:2 at 52% utilization of the core less the keep-out
[[goal]]
figure = "die_area_um2"
min = 6600000
max = 6603000

[[goal]]
figure = "die_width_um"
min = 3146.5
max = 3147.5

[[goal]]
figure = "die_height_um"
min = 2097.5
max = 2098.5
