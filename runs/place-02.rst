place-02: top placed against the placed partition
==================================================

The top netlist of ``synth-01`` (``OPEN_FRAMES`` = 8) was taken through detailed placement
with ``make place-top``, at the same settings as ``place-01``. The four partitions are
macros with the abstract and the slow and fast timing views written from the placed
partition of ``place-01``, each corner in a session of its own, from its constraints less
the ``set_driving_cell`` lines. The inputs are those of the commit that adds this record.

Outline
-------

The outline step counts the placed cells of both levels and every SRAM, as the plan defines
utilization, with 20% growth on the top's cells (after scan) and 10% on the partition's
placed cells::

  outline: top cells 192591 um2, scan 31164 um2, grown 268507 um2
  outline: 4 partitions of 270288 um2 placed cells and 385066 um2 SRAM, 186361 um2 top SRAM
  outline: 3184399 um2 counted, die 3101.76 x 2067.66 um, keep-out 517.86 um, set by partition row width
  outline: utilization 51.8% of the core less the keep-out, partition row 3099.20 of 3101.76 um

At 52% the area alone would give a core of 3,096 x 2,064 um, 3 um narrower than the row of
four 762.24 um partitions, three 10.08 um channels and two 10 um edge margins. The row
therefore sets the width and the 3:2 rule the height. The design stands at the break-even of
the design review (finding R7), with 51.8% against the 52% target. With the sweep netlists
at ``OPEN_FRAMES`` = 12 the area sets the outline instead, at 3,175.20 x 2,116.80 um (51.9%),
and leaves 76 um of the row free.

The keep-out is a 517.86 um square (137 rows) with a hard placement blockage, Metal1 to
Metal4 routing blockages and no rows. The partitions stand on an eight-row strip of top rows
(30.24 um) and end 204 um below the keep-out. The packet-buffer SRAMs lie side by side,
mirrored so that their pins face north, centred on the band west of the keep-out. The
floorplan check passes (``make check-floorplan-top``).

Two changes came from the first top placement. The channels were 10 um wide, so the second
to fourth partitions stood off the site grid, and the TDC pins, which are placed on tracks,
came out 0.08 um beside the partition pins above them. The channel is now rounded up to
whole sites (10.08 um). The flow's constraint check also stopped on the first stage of both
reset synchronizers, which ``check_setup`` lists as unconstrained although the
``set_max_delay`` on the raw resets times them::

  Warning: There are 2 unconstrained endpoints.
    u_core_reset.stage[0]$_DFF_P_/D
    u_register_reset.stage[0]$_DFF_P_/D

  max_delay/setup group path delay
  u_core_reset.stage[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    2.65    0.10    2.55 (MET)

The check now also lists inputs without an input delay, and passes a port or pin only where
``report_checks`` finds a timed path, as it does for the two raw resets. ``make
flow-checks-fail`` shows it stopping on the partition's constraints with the TDC data
inputs left out (128 ports), and the log check stopping on a constraint that matches
nothing.

Results
-------

======================================  ============  ============
Figure                                  slow          fast
======================================  ============  ============
Worst setup slack (ns)                  -0.094        +1.966
Total negative slack (ns)               -0.147
Worst hold slack, before the tree (ns)  -0.454        -0.180
Cells, with scan and repair             14,024
Cell area (um2)                         242,596
======================================  ============  ============

The 2,147 top flops form eight segments of 264 to 269 flops, each ahead of chain k of the
four partitions. The ``reg_clk`` flops come first, so that every segment ends in the
partitions' clock, and one lockup latch joins the two clocks in chain 0.

The worst path is the packet buffer's read from bank 0 into the shared output register::

  u_packet_buffer.g_bank[0].u_sram.u_macro/A_DOUT[9]   5.421   5.421
  max_cap5182/X (sg13g2_buf_1)                         0.533   5.954
  ...
  u_packet_buffer.hold_data[9]$_DFFE_PP_/D                     7.046
                                     -0.094   slack (VIOLATED)

Bit 9 of the two banks lies about 800 um apart, so the register is far from at least one of
them. A capture register at each bank's data pins, ahead of the bank select, would remove
the wire from this path. That is an RTL change and was not made.

With the sweep netlists at ``OPEN_FRAMES`` = 12 the worst setup slack at the slow corner was
-0.078 ns.

Not checked
-----------

The grid step warns 69 times that no via joins Metal1 and TopMetal1 where a VSS strap
overlaps the rail ends by 0.8 um at the west edge of the keep-out. Each of those rails is
joined by other straps, and the grid check passes, but the warnings were not cleared. The
partitions are timed by views of a placement with ideal clocks, so paths inside them and
their clock insertion delay are estimates. Hold is not repaired before the clock tree. No
clock tree, routing or signoff was run. The placement picture ``place-02-l0c_top.png`` was
drawn from the placed DEF by ``make pictures``.
