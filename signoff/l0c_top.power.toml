# The chip's grid joins the core at the ends of its TopMetal2 straps on the west and east
# edges and of its TopMetal1 straps on the north edge. The table below is written by
# `make feed-points-top` (flow/scripts/feed_points.py) from the routed top, and must be
# written again whenever the outline changes. The frozen and the ECO top both read it, since
# the ECO keeps the outline and the grid.
[power]
sources.VDD = [
  ["TopMetal1", 51.40, 2096.90],
  ["TopMetal1", 127.00, 2096.90],
  ["TopMetal1", 202.60, 2096.90],
  ["TopMetal1", 278.20, 2096.90],
  ["TopMetal1", 353.80, 2096.90],
  ["TopMetal1", 429.40, 2096.90],
  ["TopMetal1", 505.00, 2096.90],
  ["TopMetal1", 580.60, 2096.90],
  ["TopMetal1", 656.20, 2096.90],
  ["TopMetal1", 731.80, 2096.90],
  ["TopMetal1", 807.40, 2096.90],
  ["TopMetal1", 883.00, 2096.90],
  ["TopMetal1", 958.60, 2096.90],
  ["TopMetal1", 1034.20, 2096.90],
  ["TopMetal1", 1109.80, 2096.90],
  ["TopMetal1", 1185.40, 2096.90],
  ["TopMetal1", 1261.00, 2096.90],
  ["TopMetal1", 1336.60, 2096.90],
  ["TopMetal1", 1412.20, 2096.90],
  ["TopMetal1", 1487.80, 2096.90],
  ["TopMetal1", 1563.40, 2096.90],
  ["TopMetal1", 1639.00, 2096.90],
  ["TopMetal1", 1714.60, 2096.90],
  ["TopMetal1", 1790.20, 2096.90],
  ["TopMetal1", 1865.80, 2096.90],
  ["TopMetal1", 1941.40, 2096.90],
  ["TopMetal1", 2017.00, 2096.90],
  ["TopMetal1", 2092.60, 2096.90],
  ["TopMetal1", 2168.20, 2096.90],
  ["TopMetal1", 2243.80, 2096.90],
  ["TopMetal1", 2319.40, 2096.90],
  ["TopMetal1", 2395.00, 2096.90],
  ["TopMetal1", 2470.60, 2096.90],
  ["TopMetal1", 2546.20, 2096.90],
  ["TopMetal1", 2621.80, 2096.90],
  ["TopMetal1", 2697.40, 2096.90],
  ["TopMetal1", 2773.00, 2096.90],
  ["TopMetal1", 2848.60, 2096.90],
  ["TopMetal1", 2924.20, 2096.90],
  ["TopMetal1", 2999.80, 2096.90],
  ["TopMetal1", 3075.40, 2096.90],
  ["TopMetal2", 1.00, 10.00],
  ["TopMetal2", 1.00, 55.18],
  ["TopMetal2", 1.00, 130.78],
  ["TopMetal2", 1.00, 206.38],
  ["TopMetal2", 1.00, 281.98],
  ["TopMetal2", 1.00, 357.58],
  ["TopMetal2", 1.00, 433.18],
  ["TopMetal2", 1.00, 508.78],
  ["TopMetal2", 1.00, 584.38],
  ["TopMetal2", 1.00, 659.98],
  ["TopMetal2", 1.00, 735.58],
  ["TopMetal2", 1.00, 811.18],
  ["TopMetal2", 1.00, 886.78],
  ["TopMetal2", 1.00, 962.38],
  ["TopMetal2", 1.00, 1037.98],
  ["TopMetal2", 1.00, 1113.58],
  ["TopMetal2", 1.00, 1189.18],
  ["TopMetal2", 1.00, 1264.78],
  ["TopMetal2", 1.00, 1340.38],
  ["TopMetal2", 1.00, 1415.98],
  ["TopMetal2", 1.00, 1491.58],
  ["TopMetal2", 1.00, 1567.18],
  ["TopMetal2", 1.00, 1642.78],
  ["TopMetal2", 1.00, 1718.38],
  ["TopMetal2", 1.00, 1793.98],
  ["TopMetal2", 1.00, 1869.58],
  ["TopMetal2", 1.00, 1945.18],
  ["TopMetal2", 1.00, 2020.78],
  ["TopMetal2", 3145.88, 10.00],
  ["TopMetal2", 3145.88, 55.18],
  ["TopMetal2", 3145.88, 130.78],
  ["TopMetal2", 3145.88, 206.38],
  ["TopMetal2", 3145.88, 281.98],
  ["TopMetal2", 3145.88, 357.58],
  ["TopMetal2", 3145.88, 433.18],
  ["TopMetal2", 3145.88, 508.78],
  ["TopMetal2", 3145.88, 584.38],
  ["TopMetal2", 3145.88, 659.98],
  ["TopMetal2", 3145.88, 735.58],
  ["TopMetal2", 3145.88, 811.18],
  ["TopMetal2", 3145.88, 886.78],
  ["TopMetal2", 3145.88, 962.38],
  ["TopMetal2", 3145.88, 1037.98],
  ["TopMetal2", 3145.88, 1113.58],
  ["TopMetal2", 3145.88, 1189.18],
  ["TopMetal2", 3145.88, 1264.78],
  ["TopMetal2", 3145.88, 1340.38],
  ["TopMetal2", 3145.88, 1415.98],
  ["TopMetal2", 3145.88, 1491.58],
  ["TopMetal2", 3145.88, 1567.18],
  ["TopMetal2", 3145.88, 1642.78],
  ["TopMetal2", 3145.88, 1718.38],
  ["TopMetal2", 3145.88, 1793.98],
  ["TopMetal2", 3145.88, 1869.58],
  ["TopMetal2", 3145.88, 1945.18],
  ["TopMetal2", 3145.88, 2020.78],
]
sources.VSS = [
  ["TopMetal1", 13.60, 2096.90],
  ["TopMetal1", 89.20, 2096.90],
  ["TopMetal1", 164.80, 2096.90],
  ["TopMetal1", 240.40, 2096.90],
  ["TopMetal1", 316.00, 2096.90],
  ["TopMetal1", 391.60, 2096.90],
  ["TopMetal1", 467.20, 2096.90],
  ["TopMetal1", 542.80, 2096.90],
  ["TopMetal1", 618.40, 2096.90],
  ["TopMetal1", 694.00, 2096.90],
  ["TopMetal1", 769.60, 2096.90],
  ["TopMetal1", 845.20, 2096.90],
  ["TopMetal1", 920.80, 2096.90],
  ["TopMetal1", 996.40, 2096.90],
  ["TopMetal1", 1072.00, 2096.90],
  ["TopMetal1", 1147.60, 2096.90],
  ["TopMetal1", 1223.20, 2096.90],
  ["TopMetal1", 1298.80, 2096.90],
  ["TopMetal1", 1374.40, 2096.90],
  ["TopMetal1", 1450.00, 2096.90],
  ["TopMetal1", 1525.60, 2096.90],
  ["TopMetal1", 1601.20, 2096.90],
  ["TopMetal1", 1676.80, 2096.90],
  ["TopMetal1", 1752.40, 2096.90],
  ["TopMetal1", 1828.00, 2096.90],
  ["TopMetal1", 1903.60, 2096.90],
  ["TopMetal1", 1979.20, 2096.90],
  ["TopMetal1", 2054.80, 2096.90],
  ["TopMetal1", 2130.40, 2096.90],
  ["TopMetal1", 2206.00, 2096.90],
  ["TopMetal1", 2281.60, 2096.90],
  ["TopMetal1", 2357.20, 2096.90],
  ["TopMetal1", 2432.80, 2096.90],
  ["TopMetal1", 2508.40, 2096.90],
  ["TopMetal1", 2584.00, 2096.90],
  ["TopMetal1", 2659.60, 2096.90],
  ["TopMetal1", 2735.20, 2096.90],
  ["TopMetal1", 2810.80, 2096.90],
  ["TopMetal1", 2886.40, 2096.90],
  ["TopMetal1", 2962.00, 2096.90],
  ["TopMetal1", 3037.60, 2096.90],
  ["TopMetal1", 3113.20, 2096.90],
  ["TopMetal2", 1.00, 17.38],
  ["TopMetal2", 1.00, 92.98],
  ["TopMetal2", 1.00, 168.58],
  ["TopMetal2", 1.00, 244.18],
  ["TopMetal2", 1.00, 319.78],
  ["TopMetal2", 1.00, 395.38],
  ["TopMetal2", 1.00, 470.98],
  ["TopMetal2", 1.00, 546.58],
  ["TopMetal2", 1.00, 622.18],
  ["TopMetal2", 1.00, 697.78],
  ["TopMetal2", 1.00, 773.38],
  ["TopMetal2", 1.00, 848.98],
  ["TopMetal2", 1.00, 924.58],
  ["TopMetal2", 1.00, 1000.18],
  ["TopMetal2", 1.00, 1075.78],
  ["TopMetal2", 1.00, 1151.38],
  ["TopMetal2", 1.00, 1226.98],
  ["TopMetal2", 1.00, 1302.58],
  ["TopMetal2", 1.00, 1378.18],
  ["TopMetal2", 1.00, 1453.78],
  ["TopMetal2", 1.00, 1529.38],
  ["TopMetal2", 1.00, 1604.98],
  ["TopMetal2", 1.00, 1680.58],
  ["TopMetal2", 1.00, 1756.18],
  ["TopMetal2", 1.00, 1831.78],
  ["TopMetal2", 1.00, 1907.38],
  ["TopMetal2", 1.00, 1982.98],
  ["TopMetal2", 1.00, 2058.58],
  ["TopMetal2", 3145.88, 17.38],
  ["TopMetal2", 3145.88, 92.98],
  ["TopMetal2", 3145.88, 168.58],
  ["TopMetal2", 3145.88, 244.18],
  ["TopMetal2", 3145.88, 319.78],
  ["TopMetal2", 3145.88, 395.38],
  ["TopMetal2", 3145.88, 470.98],
  ["TopMetal2", 3145.88, 546.58],
  ["TopMetal2", 3145.88, 622.18],
  ["TopMetal2", 3145.88, 697.78],
  ["TopMetal2", 3145.88, 773.38],
  ["TopMetal2", 3145.88, 848.98],
  ["TopMetal2", 3145.88, 924.58],
  ["TopMetal2", 3145.88, 1000.18],
  ["TopMetal2", 3145.88, 1075.78],
  ["TopMetal2", 3145.88, 1151.38],
  ["TopMetal2", 3145.88, 1226.98],
  ["TopMetal2", 3145.88, 1302.58],
  ["TopMetal2", 3145.88, 1378.18],
  ["TopMetal2", 3145.88, 1453.78],
  ["TopMetal2", 3145.88, 1529.38],
  ["TopMetal2", 3145.88, 1604.98],
  ["TopMetal2", 3145.88, 1680.58],
  ["TopMetal2", 3145.88, 1756.18],
  ["TopMetal2", 3145.88, 1831.78],
  ["TopMetal2", 3145.88, 1907.38],
  ["TopMetal2", 3145.88, 1982.98],
  ["TopMetal2", 3145.88, 2058.58],
]
