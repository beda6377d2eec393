include = ["signoff/l0c_top.limits.toml", "signoff/l0c_top.power.toml"]
design = "$eco/design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
eco = "build/eco"
frozen = "build/flow/l0c_top/results/ihp-sg13g2/l0c_top/base"
flow = "build/flow/l0c_top/results/ihp-sg13g2/l0c_top/eco"
quad = "build/flow/l0c_quad/results/ihp-sg13g2/l0c_quad/eco"
views = "build/flow/l0c_quad/views_eco"
quad_report = "build/signoff/l0c_quad_eco/report.json"

# The top's RTL is unchanged by the ECO, so its netlist before layout is the frozen one.
[files]
synth = "build/synth/l0c_top/l0c_top.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# The frozen routed top takes the ECO partition's views, and only a timing or electrical miss
# at the partitions' pins may add or resize cells. With the partition's views so far the stage
# changed no cell, so the netlist and the clock tree are held as well. A round that adds buffers
# changes the netlist item alone, which must then leave the list. The start is the DEF
# written from the frozen routed database, with the routing blockages that the flow's final
# DEF leaves out. An ECO that changes no top cell gives a final DEF equal to the frozen final
# DEF byte for byte, which the check refuses as its own start.
[frozen]
start = "$frozen/6_final.blocked.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/l0c_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l0c_top.shift.sdc"]

# the ECO partition, judged by its own run
[[macro]]
name = "l0c_quad"
lef = "$views/l0c_quad.lef"
gds = "$quad/6_final.gds"
lib = { slow = "$views/l0c_quad_slow.lib", typical = "$views/l0c_quad_typ.lib", fast = "$views/l0c_quad_fast.lib" }
report = "$quad_report"

# rules at the burst start and at reset entry that the main bench does not check, in a bench of
# their own, since the main bench is locked
[[extra_bench]]
top = "l0c_rules_tb"
files = ["$eco/src/tb/l0c_tb_pkg.sv", "$eco/src/tb/l0c_rules_tb.sv"]
plusargs = ["+test=burst_hold", "+test=restart_waiting", "+test=reset_ports"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "raw resets from outside the core, each sampled on D by the three-flop synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0, "u_quad0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains, so u_quad0's scan_in now comes from the end of the top's own segment; with scan_en held at 0 that pin reaches only the unselected scan input of the partition's first flops, so it is held alike in both netlists; the RTL only declares the scan ports and chains the partitions' ports"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitching puts where a chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["axil_bresp"]
reason = "every write completes with OKAY, writes to read-only and unmapped addresses included, as the register map specifies"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the two low byte-address bits select nothing"

[[allow]]
what = "unread_input"
names = [
  "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
  "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
  "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]",
  "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
  "axil_wstrb[2]", "axil_wstrb[3]",
]
reason = "no writable register holds a bit above 15 (CTRL, TIMEOUT and DUP_CFG), so the upper half of a write and its strobes are not stored"

# The kit's extra DRC rules on the whole 6.6 mm2 top take about five hours, the latch-up deck
# most of them (README, What is not closed; runs drcx-04 to drcx-08, in which they passed on the
# frozen top), so the top is judged here by the main rules alone, as a release of over 10,000
# cells is, and the project's own latch-up check runs in make signoff. The partition's runs keep
# the extra rules.
[decks]
extra_rules = false
