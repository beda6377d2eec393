include = "signoff/l0c_quad.limits.toml"
design = "designs/l0c_quad.json"

[vars]
flow = "build/flow/l0c_quad/results/ihp-sg13g2/l0c_quad/base"

[files]
synth = "build/synth/l0c_quad/l0c_quad.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# the top's packet buffer, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the partition alone, for drain_ready low in any cycle and counter reads in consecutive
# cycles, which the top never makes
[[extra_bench]]
top = "l0c_quad_tb"
files = ["tb/l0c_tb_pkg.sv", "tb/l0c_quad_tb.sv"]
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

# The core is handed off without fill and the chip fills the whole die, as the integration
# notes give under Fill, so the density rules are run on the chip and not here.
[decks]
density = false
