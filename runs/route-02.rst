route-02: top routed to GDS with the partitions merged
======================================================

The top was taken from its netlist to a merged GDS with ``make gds-top``, against the views,
abstract and GDS of the routed partition of ``route-01``. The final run used the top netlist
synthesized from the RTL fixes at ``OPEN_FRAMES`` = 12. Placement, keep-out, pins and the
packet-buffer SRAMs are as in ``place-02``, and the grid is unchanged. The flow steps after placement are the
partition's, with two hooks of the top's own and diodes at the partitions' edges.

TDC port buffers
----------------

The first global route of the top failed at the south strip::

  130 nets must cross the edge of the area from (0.0, 0.0) to (3101.8, 36.0) um, but at these
  settings the router counts 119 tracks across it, so the route can't finish.
  Tightest area (3052.8, 86.4) (3081.6, 115.2) um: 163% of what detailed routing can fill

All 128 nets that crossed it were ``tdc_data`` ports. Global placement had put their port
buffers in the 10 um columns west of ``u_quad0`` and east of ``u_quad3``, up to 185 um above the
strip, where the rows under the corridors' pin groups looked full to it. Each TDC port buffer
is now put back above its own port before detailed placement, and the strip, 8 rows deep,
takes them all. The route then finished with every gcell below its full capacity::

  154 gcell edges exceed the adjusted capacity by 167 tracks; all have free tracks.
  Tightest area (1468.8, 2001.6) (1497.6, 2030.4) um: 104% of what detailed routing can fill

The first merge of the GDS left the partitions empty (``LEF Cell 'l0c_quad' has no matching
GDS/OAS cell``), because the partition's GDS was missing from the top's layouts. It is now
named beside the SRAM's.

Clock trees
-----------

The tree builder takes the partitions' insertion delay from the ``max_clock_tree_path`` arcs of
their views, and delays the top's leaves by it. ``reg_clk`` is built as a tree of its own and
came out 2.3 ns earlier than the ``clk`` registers (0.98 to 1.02 ns against up to 3.33 ns). Delay
cells (``sg13g2_dlygate4sd3_1``) are now inserted at the ``reg_clk`` port until the mean arrival
at its registers is within half a cell of that at the top's ``clk`` registers. At F = 12:

======  =================  =====================  ===========  ====================
Corner  ``clk`` registers  ``reg_clk`` registers  Delay cells  Partition clock pins
======  =================  =====================  ===========  ====================
slow    3.308 ns           3.357 ns               4            1.223 to 1.232 ns
fast    1.449 ns           1.458 ns               4            not measured
======  =================  =====================  ===========  ====================

The partition's slow view gives at most 2.08 ns from its clock pin to a flop, so its flops are
clocked at about 3.2 ns, level with the top's.

The skew between registers that exchange data across the partition edge was measured flat, in
a session of its own that read both routed netlists and both levels' SPEF, with the clocks
propagated. The figures are the spread of the mean of early and late arrival over all
registers on each side. This is a measurement made once, not a script of the project.

======================  ==============  ==============
Registers               slow (ns)       fast (ns)
======================  ==============  ==============
partition launch, 376   3.148 to 3.279  1.392 to 1.437
top capture, 402        3.147 to 3.311  1.378 to 1.432
top launch, 59          3.129 to 3.281  1.336 to 1.423
partition capture, 224  3.147 to 3.271  1.392 to 1.432
``reg_clk``, 128        3.328 to 3.375  1.433 to 1.459
======================  ==============  ==============

No pair across the partition edge is more than 0.163 ns apart, within the 300 ps of the plan.
The same session met setup (+0.155 ns at ``u_framer.out_data[14]``, slow) and hold (+0.054 ns
at ``link_data[30]``, fast) in the functional mode.

Results
-------

===================================  =================
Figure                               F = 12
===================================  =================
Die (um)                             3141.60 x 2094.12
Utilization, as the plan defines it  52.0%
Cells, with scan and repair          17,723
Cell area (um2)                      292,772
Setup slack, slow (ns)               +0.046
Hold slack, fast (ns)                +0.083
Hold buffers                         410
Diodes at the partitions' pins       1,133
Router markers                       0
Antenna faults                       0
===================================  =================

The outline is now set by the utilization, since the partitions grew at F = 12, and the row of
partitions leaves 42 um of the width free. The worst path of the flow runs from the ``scan_en``
port into ``u_quad0``, timed at 7.5 ns because the flow leaves the test pins free. Most of the
410 hold buffers are at the TDC inputs, where the clock reaches the partitions' capture
registers about 3.3 ns after the port. Each of the eight chains holds 303 top flops ahead of
the partitions, with one lockup latch in chain 0. The ten flops of the two synchronizers and of
the reset register that feeds the partitions stay off the chains.

The top's feed points for the drop analysis, the ends of the TopMetal2 straps on the west and
east edges and of the TopMetal1 straps on the north edge (99 on VDD, 98 on VSS), were written
into the top's sign-off configuration by ``make feed-points-top``. Sign-off's grid and drop
checks, run alone on this layout, passed with them::

  PASS  ir           2 of 2 items passed, 243 s
          note: static, with ideal supplies: VDD at the 99 points of power.sources; VSS at the
          98 points of power.sources
  drop/VDD  0.23275 % (at most 2), 2.79 mV at clkbuf_35_50_0_clk (1743.32, 1584.27)

That run counted the partitions with no power. With
21.06 mW on each partition (``signoff-01``), set in a copy of the configuration, the drop rose
to 0.57% on VDD and 0.68% on VSS, both at ``u_quad1``, against the top's 2.0%.

The layout picture ``route-02-l0c_top.png`` was drawn from the routed DEF by ``make pictures``,
so it shows the partitions as their abstracts.

Not checked
-----------

The top's Metal1 rails still reach 0.22 um past its south and north edges (``GRT-0041``), as the
partition's did. Its abstract is not used here, but a chip would meet the partition's pin
problem. The antenna check cannot see through the partitions' abstracts, so the diodes at their
edges were not judged by any check. The top's sign-off was not run beyond the grid and drop
checks.
