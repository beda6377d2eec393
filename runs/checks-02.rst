checks-02: own checks on the signed-off layouts
===============================================

``make own-checks`` was run on 4 threads on the layouts of ``route-03`` after the whole
sign-off runs ``signoff-03`` and ``signoff-04``, on the scripts of commit e48c7b7. It took about
8 minutes, and every check passed. Parasitics are the scripts' own extraction (capacitance 12%
above and below nominal at the slow and fast corners), not sign-off's.

======================================  ==========================================  =========
Check                                   Figure                                      Limit
======================================  ==========================================  =========
Flat setup, func slow                   +0.277 ns (+1.057 ns across the edge)       0
Flat hold, func fast                    +0.063 ns (+0.128 ns across the edge)       0
Flat setup and hold, shift              +2.668 ns slow, +0.063 ns fast              0
Skew across the partition edge          0.275 ns slow, 0.141 ns fast (722 pairs)    0.300 ns
Mean ``clk`` insertion, slow            top 3.406 ns, partitions 3.466 to 3.567 ns
Scan flush                              8 chains at each level, 13,996 flops        all flops
Four-state reset                        RESET X PASS
Utilization, core less keep-out         51.7%, die 3,146.88 x 2,097.90 um, 3:2      52%
Channels between partitions             10.08 um                                    30 um
Keep-out, cells and Metal1 to Metal4    0 cells, 0 shapes                           0
Pins                                    741 placed, TDC in board order
Partition layers                        signals on Metal4, supply on TopMetal1      TopMetal1
Summed static drop                      VDD 0.639% (0.077 + 0.561), VSS 0.731%      3.0%
======================================  ==========================================  =========

The skew across the partition edge leaves 25 ps of its 300 ps at the slow corner, because the
registers of ``u_quad0`` are clocked 0.16 ns after the top's on average; it is the thinnest
margin of the design. The ECO share check was not run, since no ECO has been made.
