include = "signoff/l0c_quad.limits.toml"
design = "build/eco/l0c_quad.json"

[vars]
frozen = "build/flow/l0c_quad/results/ihp-sg13g2/l0c_quad/base"
flow = "build/flow/l0c_quad/results/ihp-sg13g2/l0c_quad/eco"

[files]
synth = "build/synth/l0c_quad_eco/l0c_quad.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# the routed partition that the ECO starts from; every SRAM and every other cell stays where it was
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the parity check adds gates, registers and clock and reset repeaters, so the netlist, its logic, the clock tree and the base layers change"

# the top's packet buffer, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[extra_bench]]
top = "l0c_quad_tb"
files = ["build/eco/src/tb/l0c_tb_pkg.sv", "build/eco/src/tb/l0c_quad_tb.sv"]
plusargs = ["+test=drain", "+test=random +seed=1", "+test=counters"]

[[mode]]
name = "func"
sdc = ["constraints/l0c_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l0c_quad.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL only declares the scan ports and ties scan_out low"

# the team's budgets at the partition's edges
[[timing.port]]
name = ["drain_*", "mark_*", "close_*", "csr_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["tdc_valid", "tdc_data"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["tdc_ready"]
modes = ["func"]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# changed instances of the ECO, recorded
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# The changed instances must stay under 5% of the frozen partition's placed cells N, which are
# the ECO's placed cells less those added plus those removed. In whole numbers, changed < N / 20
# is 20 x changed - N <= -1 (at N = 16,493 at most 824 changed).
[[goal]]
figure = "eco_changed_over_share"
value = "20 * (cells_added + cells_removed + cells_resized + cells_moved) - (placed_cells - cells_added + cells_removed)"
max = -1
