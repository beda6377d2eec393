place-01: partition placed on its floorplan
============================================

The partition netlist of ``synth-01`` (``OPEN_FRAMES`` = 8) was taken through detailed
placement with ``make place-quad``, with the functional constraints, the slow and fast
corners, 5% early and late derates on cells and nets, 0.2 ns setup uncertainty and ideal
clocks. Scan flops replace the flops after the floorplan, and eight chains are stitched by
location after global placement. The inputs are the RTL, constraints and flow scripts of the
commit that adds this record.

Floorplan
---------

The outline step derives the partition from its SRAM strips and cell area::

  outline: cells 212118 um2, scan 37449 um2, grown 299481 um2 at 20% growth
  outline: rows 544510 um2 at density 0.55, channels A 287.3 B 287.3 N 143.6 um
  outline: die 762.24 x 1315.44 um, SRAM strip 702.83 um with corridors of 29.70 um

The rows that the grown cell area needs at a density of 0.55 are shared 40%, 40% and 20%
between channel A, channel B and band N. The four SRAMs take their slots in board order
(S0 MX, S1 R0, S2 MX back to back with S1, S3 R0), each found by tracing its write data back
to the ``tdc_data`` ports, so no instance is named in the scripts. The corridors carry soft
placement blockages. The floorplan check passes (``make check-floorplan``), with the cells
filling 43.8% of the area beside the SRAMs, and the same target shows it rejecting the bad
partition in ``tests/cases`` (a rotated SRAM, a mirrored one, a TDC pin on the north edge,
``drain_`` east of the centre and no scan chain) with 11 faults.

Two settings came from earlier placements of an interim netlist:

- The flow's default macro halo of 40 um kept every cell 40 um off the SRAMs, so that the
  capture registers could not sit at the data pins (the placer reported rows 70% full
  instead of 45%). The halo is now 1 um across and one row (3.78 um) along the pin edges.
- With rows up to the die edge, the grid made the ends of the Metal1 rails supply pins. The
  core now stops one site short of the west and east edges, and the only supply pins are the
  TopMetal1 straps.

Results
-------

======================================  ============  ============
Figure                                  slow          fast
======================================  ============  ============
Worst setup slack, all paths (ns)       -0.115        +2.119
Worst setup slack, ``clk`` group (ns)   +0.935
Total negative slack (ns)               -1.671
Worst hold slack, before the tree (ns)  -0.560        -0.226
Cells, with scan and repair             14,778
Cell area (um2)                         270,288
======================================  ============  ============

The eight scan chains hold 319 to 323 flops each and need no lockup latch, since the
partition has one clock.

The worst paths are reset recovery checks from the ``rst_n`` port, whose 3.5 ns input
budget leaves 3.5 ns for a reset tree of 2,580 loads::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: g_board[0].u_page_manager.link[12][0]$_DFFE_PN0P_
  Path Group: asynchronous
                                     -0.115   slack (VIOLATED)

Registering ``rst_n`` once more inside the partition would give the tree a whole cycle. That
is an RTL change and was not made. The data paths have 0.9 ns to spare at placement.

With the sweep netlist at ``OPEN_FRAMES`` = 12 (the setting chosen in ``synth-01``), the
same flow gave a die of 762.24 x 1409.94 um, 16,774 cells of 302,310 um2 and a worst setup
slack of +0.625 ns at the slow corner.

Not checked
-----------

Hold is not repaired before the clock tree. No clock tree, routing, antenna or grid analysis
was run, and signoff was not run on this database. The placement picture
``place-01-l0c_quad.png`` was drawn from the placed DEF by ``make pictures``.
