include = "signoff/l0c_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
flow = "build/flow/l0c_top/results/ihp-sg13g2/l0c_top/base"
quad = "build/flow/l0c_quad/results/ihp-sg13g2/l0c_quad/base"
views = "build/flow/l0c_quad/views"

[files]
synth = "build/synth/l0c_top/l0c_top.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# The chip's grid joins the core at the ends of its TopMetal2 straps on the west and east
# edges and of its TopMetal1 straps on the north edge. The table below is written by
# `make feed-points-top` (flow/scripts/feed_points.py) from the routed top, and must be
# written again whenever the outline changes.
[power]
sources.VDD = [
  ["TopMetal1", 51.40, 2093.12],
  ["TopMetal1", 127.00, 2093.12],
  ["TopMetal1", 202.60, 2093.12],
  ["TopMetal1", 278.20, 2093.12],
  ["TopMetal1", 353.80, 2093.12],
  ["TopMetal1", 429.40, 2093.12],
  ["TopMetal1", 505.00, 2093.12],
  ["TopMetal1", 580.60, 2093.12],
  ["TopMetal1", 656.20, 2093.12],
  ["TopMetal1", 731.80, 2093.12],
  ["TopMetal1", 807.40, 2093.12],
  ["TopMetal1", 883.00, 2093.12],
  ["TopMetal1", 958.60, 2093.12],
  ["TopMetal1", 1034.20, 2093.12],
  ["TopMetal1", 1109.80, 2093.12],
  ["TopMetal1", 1185.40, 2093.12],
  ["TopMetal1", 1261.00, 2093.12],
  ["TopMetal1", 1336.60, 2093.12],
  ["TopMetal1", 1412.20, 2093.12],
  ["TopMetal1", 1487.80, 2093.12],
  ["TopMetal1", 1563.40, 2093.12],
  ["TopMetal1", 1639.00, 2093.12],
  ["TopMetal1", 1714.60, 2093.12],
  ["TopMetal1", 1790.20, 2093.12],
  ["TopMetal1", 1865.80, 2093.12],
  ["TopMetal1", 1941.40, 2093.12],
  ["TopMetal1", 2017.00, 2093.12],
  ["TopMetal1", 2092.60, 2093.12],
  ["TopMetal1", 2168.20, 2093.12],
  ["TopMetal1", 2243.80, 2093.12],
  ["TopMetal1", 2319.40, 2093.12],
  ["TopMetal1", 2395.00, 2093.12],
  ["TopMetal1", 2470.60, 2093.12],
  ["TopMetal1", 2546.20, 2093.12],
  ["TopMetal1", 2621.80, 2093.12],
  ["TopMetal1", 2697.40, 2093.12],
  ["TopMetal1", 2773.00, 2093.12],
  ["TopMetal1", 2848.60, 2093.12],
  ["TopMetal1", 2924.20, 2093.12],
  ["TopMetal1", 2999.80, 2093.12],
  ["TopMetal1", 3075.40, 2093.12],
  ["TopMetal2", 1.00, 6.00],
  ["TopMetal2", 1.00, 51.40],
  ["TopMetal2", 1.00, 127.00],
  ["TopMetal2", 1.00, 202.60],
  ["TopMetal2", 1.00, 278.20],
  ["TopMetal2", 1.00, 353.80],
  ["TopMetal2", 1.00, 429.40],
  ["TopMetal2", 1.00, 505.00],
  ["TopMetal2", 1.00, 580.60],
  ["TopMetal2", 1.00, 656.20],
  ["TopMetal2", 1.00, 731.80],
  ["TopMetal2", 1.00, 807.40],
  ["TopMetal2", 1.00, 883.00],
  ["TopMetal2", 1.00, 958.60],
  ["TopMetal2", 1.00, 1034.20],
  ["TopMetal2", 1.00, 1109.80],
  ["TopMetal2", 1.00, 1185.40],
  ["TopMetal2", 1.00, 1261.00],
  ["TopMetal2", 1.00, 1336.60],
  ["TopMetal2", 1.00, 1412.20],
  ["TopMetal2", 1.00, 1487.80],
  ["TopMetal2", 1.00, 1563.40],
  ["TopMetal2", 1.00, 1639.00],
  ["TopMetal2", 1.00, 1714.60],
  ["TopMetal2", 1.00, 1790.20],
  ["TopMetal2", 1.00, 1865.80],
  ["TopMetal2", 1.00, 1941.40],
  ["TopMetal2", 1.00, 2017.00],
  ["TopMetal2", 1.00, 2092.60],
  ["TopMetal2", 3140.60, 6.00],
  ["TopMetal2", 3140.60, 51.40],
  ["TopMetal2", 3140.60, 127.00],
  ["TopMetal2", 3140.60, 202.60],
  ["TopMetal2", 3140.60, 278.20],
  ["TopMetal2", 3140.60, 353.80],
  ["TopMetal2", 3140.60, 429.40],
  ["TopMetal2", 3140.60, 505.00],
  ["TopMetal2", 3140.60, 580.60],
  ["TopMetal2", 3140.60, 656.20],
  ["TopMetal2", 3140.60, 731.80],
  ["TopMetal2", 3140.60, 807.40],
  ["TopMetal2", 3140.60, 883.00],
  ["TopMetal2", 3140.60, 958.60],
  ["TopMetal2", 3140.60, 1034.20],
  ["TopMetal2", 3140.60, 1109.80],
  ["TopMetal2", 3140.60, 1185.40],
  ["TopMetal2", 3140.60, 1261.00],
  ["TopMetal2", 3140.60, 1336.60],
  ["TopMetal2", 3140.60, 1412.20],
  ["TopMetal2", 3140.60, 1487.80],
  ["TopMetal2", 3140.60, 1563.40],
  ["TopMetal2", 3140.60, 1639.00],
  ["TopMetal2", 3140.60, 1714.60],
  ["TopMetal2", 3140.60, 1790.20],
  ["TopMetal2", 3140.60, 1865.80],
  ["TopMetal2", 3140.60, 1941.40],
  ["TopMetal2", 3140.60, 2017.00],
  ["TopMetal2", 3140.60, 2092.60],
]
sources.VSS = [
  ["TopMetal1", 13.60, 2093.12],
  ["TopMetal1", 89.20, 2093.12],
  ["TopMetal1", 164.80, 2093.12],
  ["TopMetal1", 240.40, 2093.12],
  ["TopMetal1", 316.00, 2093.12],
  ["TopMetal1", 391.60, 2093.12],
  ["TopMetal1", 467.20, 2093.12],
  ["TopMetal1", 542.80, 2093.12],
  ["TopMetal1", 618.40, 2093.12],
  ["TopMetal1", 694.00, 2093.12],
  ["TopMetal1", 769.60, 2093.12],
  ["TopMetal1", 845.20, 2093.12],
  ["TopMetal1", 920.80, 2093.12],
  ["TopMetal1", 996.40, 2093.12],
  ["TopMetal1", 1072.00, 2093.12],
  ["TopMetal1", 1147.60, 2093.12],
  ["TopMetal1", 1223.20, 2093.12],
  ["TopMetal1", 1298.80, 2093.12],
  ["TopMetal1", 1374.40, 2093.12],
  ["TopMetal1", 1450.00, 2093.12],
  ["TopMetal1", 1525.60, 2093.12],
  ["TopMetal1", 1601.20, 2093.12],
  ["TopMetal1", 1676.80, 2093.12],
  ["TopMetal1", 1752.40, 2093.12],
  ["TopMetal1", 1828.00, 2093.12],
  ["TopMetal1", 1903.60, 2093.12],
  ["TopMetal1", 1979.20, 2093.12],
  ["TopMetal1", 2054.80, 2093.12],
  ["TopMetal1", 2130.40, 2093.12],
  ["TopMetal1", 2206.00, 2093.12],
  ["TopMetal1", 2281.60, 2093.12],
  ["TopMetal1", 2357.20, 2093.12],
  ["TopMetal1", 2432.80, 2093.12],
  ["TopMetal1", 2508.40, 2093.12],
  ["TopMetal1", 2584.00, 2093.12],
  ["TopMetal1", 2659.60, 2093.12],
  ["TopMetal1", 2735.20, 2093.12],
  ["TopMetal1", 2810.80, 2093.12],
  ["TopMetal1", 2886.40, 2093.12],
  ["TopMetal1", 2962.00, 2093.12],
  ["TopMetal1", 3037.60, 2093.12],
  ["TopMetal1", 3113.20, 2093.12],
  ["TopMetal2", 1.00, 13.60],
  ["TopMetal2", 1.00, 89.20],
  ["TopMetal2", 1.00, 164.80],
  ["TopMetal2", 1.00, 240.40],
  ["TopMetal2", 1.00, 316.00],
  ["TopMetal2", 1.00, 391.60],
  ["TopMetal2", 1.00, 467.20],
  ["TopMetal2", 1.00, 542.80],
  ["TopMetal2", 1.00, 618.40],
  ["TopMetal2", 1.00, 694.00],
  ["TopMetal2", 1.00, 769.60],
  ["TopMetal2", 1.00, 845.20],
  ["TopMetal2", 1.00, 920.80],
  ["TopMetal2", 1.00, 996.40],
  ["TopMetal2", 1.00, 1072.00],
  ["TopMetal2", 1.00, 1147.60],
  ["TopMetal2", 1.00, 1223.20],
  ["TopMetal2", 1.00, 1298.80],
  ["TopMetal2", 1.00, 1374.40],
  ["TopMetal2", 1.00, 1450.00],
  ["TopMetal2", 1.00, 1525.60],
  ["TopMetal2", 1.00, 1601.20],
  ["TopMetal2", 1.00, 1676.80],
  ["TopMetal2", 1.00, 1752.40],
  ["TopMetal2", 1.00, 1828.00],
  ["TopMetal2", 1.00, 1903.60],
  ["TopMetal2", 1.00, 1979.20],
  ["TopMetal2", 1.00, 2054.80],
  ["TopMetal2", 3140.60, 13.60],
  ["TopMetal2", 3140.60, 89.20],
  ["TopMetal2", 3140.60, 164.80],
  ["TopMetal2", 3140.60, 240.40],
  ["TopMetal2", 3140.60, 316.00],
  ["TopMetal2", 3140.60, 391.60],
  ["TopMetal2", 3140.60, 467.20],
  ["TopMetal2", 3140.60, 542.80],
  ["TopMetal2", 3140.60, 618.40],
  ["TopMetal2", 3140.60, 694.00],
  ["TopMetal2", 3140.60, 769.60],
  ["TopMetal2", 3140.60, 845.20],
  ["TopMetal2", 3140.60, 920.80],
  ["TopMetal2", 3140.60, 996.40],
  ["TopMetal2", 3140.60, 1072.00],
  ["TopMetal2", 3140.60, 1147.60],
  ["TopMetal2", 3140.60, 1223.20],
  ["TopMetal2", 3140.60, 1298.80],
  ["TopMetal2", 3140.60, 1374.40],
  ["TopMetal2", 3140.60, 1450.00],
  ["TopMetal2", 3140.60, 1525.60],
  ["TopMetal2", 3140.60, 1601.20],
  ["TopMetal2", 3140.60, 1676.80],
  ["TopMetal2", 3140.60, 1752.40],
  ["TopMetal2", 3140.60, 1828.00],
  ["TopMetal2", 3140.60, 1903.60],
  ["TopMetal2", 3140.60, 1979.20],
  ["TopMetal2", 3140.60, 2054.80],
]

[[mode]]
name = "func"
sdc = ["constraints/l0c_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l0c_top.shift.sdc"]

[[macro]]
name = "l0c_quad"
lef = "$views/l0c_quad.lef"
gds = "$quad/6_final.gds"
lib = { slow = "$views/l0c_quad_slow.lib", typical = "$views/l0c_quad_typ.lib", fast = "$views/l0c_quad_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "raw resets from outside the core, each sampled on D by the three-flop synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL only declares the scan ports and chains the partitions' ports"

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
