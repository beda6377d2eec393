============================
Brienz-L0C integration notes
============================

The core is a hard block with its pins on the south, north and west edges and a
keep-out in its north-east corner for the chip's process and temperature
monitor. Its outline is a 3:2 rectangle, estimated at 3.13 x 2.08 mm and fixed
at RTL freeze from the measured cell area. Port budgets and protocols are given
in the interface specification.


Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``clk``
     - 133.3 MHz (7.5 ns)
     - Chip clock generator
   * - ``reg_clk``
     - 66.7 MHz (15 ns)
     - ``clk`` divided by two in the chip clock generator

The rising edges of ``reg_clk`` must coincide with every second rising edge of
``clk`` at the core boundary, and either phase of the division is allowed. The
skew between the ``clk`` and ``reg_clk`` ports must stay within 100 ps in either
direction at all corners. The core's constraints allow for it by widening the
uncertainty on paths between the two clocks to 0.3 ns for setup and 0.15 ns for
hold. The paths between the two clocks inside the core do not appear in its
Liberty view, so chip timing cannot check them, and the bound must be met by the
chip's clock distribution.

The clock reaches the core's registers some time after its ports, and the
chip's clock tree must allow for this insertion delay. The table gives the mean
arrival at the registers, with the core's own extraction (run ``clock-01``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Slow corner
     - Fast corner
   * - ``clk``
     - top level
     - 1.98 ns
     - 0.82 ns
   * - ``clk``
     - partitions
     - 1.89 to 1.91 ns
     - 0.85 to 0.87 ns
   * - ``reg_clk``
     - top level
     - 1.87 ns
     - 0.80 ns

In scan shift both ports carry the 25 MHz scan clock. ``tick40`` is a data input
synchronous to ``clk``, not a clock.


Resets
======

``rst_n`` (core domain) and ``reg_rst_n`` (register domain) are active low and
asynchronous at the ports. Each goes to an ``l0c_reset_sync`` in its domain,
which samples it through three flops with no asynchronous clear. The clock must
therefore run while the reset is asserted, and a reset must be held low for at
least four cycles of its clock to be seen. The constraints hold the wire from
each reset port to its synchronizer to 3.0 ns. Either reset can be asserted
alone, and they can be released in any order. What each reset alone does is
given in the interface specification, section Resets. Both resets must be held
high during scan shift.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Ports
     - Order
   * - South
     - ``tdc_valid``, ``tdc_ready``, ``tdc_data``
     - Board order from west to east, board 0 westmost. The pins of each board
       form one group directly below the matching partition pins.
   * - North
     - ``axil_*``, ``link_*``
     - AXI4-Lite at the west end, the link east of it, all west of the keep-out
   * - West
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``burst_start``, ``burst_end``,
       ``tick40``
     - Free
   * - East
     - None
     - Supply straps only

No signal pin lies along the two sides of the keep-out on the north and east
edges.


Keep-out
========

The keep-out is a square in the north-east corner with a side of one quarter of
the outline's height, about 521 um at the estimated outline. The core places no
cell in it and no wire on Metal1 to Metal5. The core's TopMetal1 and TopMetal2
power straps are the only layout that crosses it. The monitor can use Metal1 to
Metal4 there and bring its wiring out across the north or east edge of the core.

The layout keeps out a square of whole rows, 525.42 um at the fixed outline
(run ``edge-03``), which contains the specification's square. The core's abstract shows it as a
hole in its obstructions on Metal1 to Metal4, and its OVERLAP layer covers the
outline less the hole, so that the chip's placer can put the monitor inside the
core's bounding box. The supply rails of the core's cells in the row below reach
0.22 um into the hole on Metal1 along its south edge, so that strip stays
obstructed. Metal5 and the two top metals stay obstructed over the whole square.


Power
=====

The core has one supply pair, VDD and VSS. The SRAMs' VDDARRAY is joined to VDD
inside the core. The feed points are the ends of the core's TopMetal2 straps on
its west and east sides and of its TopMetal1 straps on its north side. The
chip's grid must join all of them. The static drop limit of 3% per rail is
shared inside the core, 1.0% in the partitions and 2.0% at the top, with the
supply taken as ideal at the feed points. Any drop in the chip's grid up to the
feed points belongs to the chip's budget. The power figure will come from the
sign-off power check with the activity of the workload run.


Fill
====

The core is handed off without metal or active fill. Its rows are filled with
the kit's plain filler cells (no decap cells), so the standard-cell area has no
gaps, but no Activ, GatPoly or metal fill shapes are drawn on any layer. The
chip fills the whole die in one pass, core included. The kit's fill script works
only inside a seal ring, and the density rules are judged in windows that cross
the core's edge, so fill that is drawn at the chip level, where the seal ring
and the neighbouring layout are known, is the only fill that can be checked
against those rules. The core's sign-off therefore does not run the density
rules.

The chip's fill must keep clear of these areas:

* the SRAM macros (sixteen in the partitions and two at the top), which are the
  kit's complete layouts,
* the keep-out square, which belongs to the monitor.

Everywhere else fill may be placed on every layer up to TopMetal2. The core's
timing was signed off with parasitics extracted without fill, so the coupling
capacitance that fill adds is not in its slack. The chip should extract the
filled layout for its own timing run.


Scan and test
=============

The core has eight scan chains. Chain k starts at ``scan_in[k]``, passes segment
k of the top and then chain k of each partition from ``u_quad0`` to ``u_quad3``,
and ends at ``scan_out[k]``. A lockup latch is placed wherever a chain changes
clock tree. The chain lengths are known once the layout flow has stitched the
chains, and they will be given with the hand-off views.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``reg_clk`` as above
   * - ``shift``
     - 1
     - 1
     - 25 MHz scan clock on both ports

Capture cycles (``scan_en`` low, ``test_mode`` high) run at the scan clock on
the functional logic and are not timed as a separate mode. The clock gates are
the kit's sg13g2_slgcp_1 with its test enable on ``scan_en``, and they pass the
clock during shift.

The core contains sixteen two-port 256 x 32 and two single-port 256 x 64 IHP
SRAM macros. Their BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1,
and their memory enables are held off while ``test_mode`` is 1, so neither shift
nor capture can write them. The chip has no direct test access to these
memories. They can be tested only through the TDC ports and the link in
functional mode.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Files
     - Content
   * - Layout
     - ``l0c_top.gds``, ``l0c_quad.gds``
     - The core with the four partitions merged, and the partition alone
   * - Abstract
     - ``l0c_top.lef``, ``l0c_quad.lef``
     - Outline, pins with their antenna areas, supply straps and obstructions,
       with the keep-out
   * - Timing
     - ``l0c_top_slow.lib``, ``l0c_top_typ.lib``, ``l0c_top_fast.lib``, and
       the same three of ``l0c_quad``
     - Functional mode at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C) corners
   * - Netlist
     - ``l0c_top.v``, ``l0c_quad.v``
     - Final netlists, the top with the partitions as ``l0c_quad`` instances
   * - Parasitics
     - ``l0c_top_slow.spef``, ``l0c_top_typ.spef``, ``l0c_top_fast.spef``, and
       the same three of ``l0c_quad``
     - The extraction that each timing view rests on
   * - Constraints
     - ``l0c_top.func.sdc``, ``l0c_top.shift.sdc``
     - The core's constraints by mode, with the port budgets and the clock skew
       bound

The views are built by ``make handoff``. Each Liberty view is
written in a session of its own, from the constraints without the input driving
cell of the slow library, so that the chip's drivers apply. Each rests on its own
extraction of the routed level, made in that session:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - View
     - Cell libraries
     - Wires
   * - slow
     - 1.08 V, 125 C
     - Maximum RC: the platform's extraction rules, capacitance times 1.12
   * - typical
     - 1.20 V, 25 C
     - Nominal RC: the same rules as they stand
   * - fast
     - 1.32 V, -40 C
     - Minimum RC: the same rules, capacitance times 0.88

The rules hold one nominal model, so the two outer corners scale its
capacitance, which is the spread that sign-off applies to the same rules. Wire
resistance is the rules' at every corner, and vias have the technology LEF's
resistance. The top's views take the partition's view of the same corner. The
kit's OpenRCX rule files for minimum, nominal and maximum RC were not used. On
the routed partition they give 2.5 times the capacitance of the platform's rules,
and the slow view would then claim a minimum period of 9.8 ns (run ``edge-02``).

The antenna areas of the abstracts are those that the top's and the chip's
antenna checks need across the edge: for each input pin the gate area of the
cell inputs that its net reaches inside the level, and for each output pin the
diffusion area of its driver and of any diode on its net. The build compares
the abstract's areas with the routed layout and the kit's cell LEF, and stops
on any difference.
