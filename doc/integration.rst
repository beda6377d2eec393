============================
Brienz-L0C integration notes
============================

The core is a hard block with its pins on the south, north and west edges and a
keep-out in its north-east corner for the chip's process and temperature
monitor. Its outline is a 3:2 rectangle of 3,146.88 x 2,097.90 um, fixed at RTL
freeze from the measured cell area. Port budgets and protocols are given in the
interface specification.

Two designs are handed off. The frozen design is the core as signed off at RTL
freeze. The ECO design adds the TDC parity check of the interface
specification, section Parity check, to the partitions. It is built as an ECO
on the frozen layouts, so both designs have the same outline, pins, pin shapes,
SRAM places and power grid, and the chip can take either without a change of
floorplan.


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

In scan shift both ports carry the 25 MHz scan clock. ``tick40`` is a data input
synchronous to ``clk``, not a clock.

The clock reaches the core's registers some time after its ports, and the
chip's clock tree must allow for this insertion delay. It is the mean arrival
of the rising edge at a level's own registers, counted from its clock port,
with SRAMs and partitions left out at the top. The top's trees are balanced to
the partitions' insertion delay, which the top's trunk adds to. The figures
come from the hand-off constraints of release 1.2's frozen layouts, as ``make
handoff`` built them in run ``signoff-11``, with the extraction of each corner
(release 1.0, run ``route-04``: 2.096, 1.867 and 1.301 ns at the slow corner). The ECO partition's
figures are given with its hand-off constraints, and differ from the frozen
partition's by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk`` at the top's registers
     - 2.010
     - 1.270
     - 0.857
   * - ``reg_clk`` at the top's registers
     - 1.802
     - 1.125
     - 0.753
   * - ``clk`` inside a partition, from its clock pin
     - 1.340
     - 0.878
     - 0.611

The port budgets of the interface specification count from the mean arrival of
the clock at the core's registers, not from the clock port. A chip that times
the core from its ports must therefore add the insertion delay to every input
delay and take it from every output delay. The hand-off constraints do this
with numbers for each corner (section Hand-off views), where the timer takes
the late arrival at one reference register for the maximum delays and the
early arrival for the minimum delays.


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
the outline's height, 524.5 um. The core has a placement blockage and routing
blockages on Metal1 to Metal4 over it, so it places no cell there and routes no
wire on those layers. The keep-out check found no cell and no Metal1 to Metal4
shape there in the routed layouts of either design, in release 1.0 (run
``checks-03``), in release 1.1 (run ``signoff-10``) and in release 1.2 (run
``signoff-11``). The
monitor can use Metal1 to Metal4 there and bring its wiring out across the
north or east edge of the core. Metal5 is not blocked in the layout, so a later
layout could route over the monitor on Metal5, which the abstract still
obstructs.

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
its west and east sides and of its TopMetal1 straps on its north side, on a
pitch of 75.6 um for each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - North, TopMetal1
     - West, TopMetal2
     - East, TopMetal2
   * - VDD
     - 41, x = 51.40 to 3,075.40 um
     - 28, y = 10.00 to 2,020.78 um
     - 28, y = 10.00 to 2,020.78 um
   * - VSS
     - 42, x = 13.60 to 3,113.20 um
     - 28, y = 17.38 to 2,058.58 um
     - 28, y = 17.38 to 2,058.58 um

The chip's grid must join all of them. The static drop limit of 3% per rail is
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
clock tree. The chain lengths below were counted by the floorplan check on the
routed layouts of release 1.2, frozen and ECO (run ``signoff-11``). The ECO's
68 new registers in each partition are scan flops, each joined to the chain of
the register beside which it is placed, so the ECO lengthens some chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment
     - Each partition, frozen
     - Whole chain, frozen
     - Each partition, ECO
     - Whole chain, ECO
   * - 0
     - 304
     - 362
     - 1,752
     - 362
     - 1,752
   * - 1
     - 304
     - 362
     - 1,752
     - 363
     - 1,756
   * - 2
     - 304
     - 362
     - 1,752
     - 363
     - 1,756
   * - 3
     - 304
     - 362
     - 1,752
     - 364
     - 1,760
   * - 4
     - 304
     - 362
     - 1,752
     - 362
     - 1,752
   * - 5
     - 304
     - 362
     - 1,752
     - 362
     - 1,752
   * - 6
     - 304
     - 362
     - 1,752
     - 376
     - 1,808
   * - 7
     - 298
     - 359
     - 1,734
     - 409
     - 1,934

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

``scan_en`` reaches every scan flop of a partition through a tree built for the
fanout limit, not for speed, since neither signed-off mode lets it switch. The
partition's slow view therefore asks ``scan_en`` to settle 5.3 ns before the
clock edge (1.2 ns in release 1.0), well inside the scan clock's 40 ns period.

The core contains sixteen two-port 256 x 32 and two single-port 256 x 64 IHP
SRAM macros. Their BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1,
and their memory enables are held off while ``test_mode`` is 1, so neither shift
nor capture can write them. The chip has no direct test access to these
memories. They can be tested only through the TDC ports and the link in
functional mode.


Hand-off views
==============

``make handoff`` builds the views of both designs from a clean checkout, in
``build/handoff/frozen`` and ``build/handoff/eco``. Each holds a folder for each
level, ``l0c_quad`` and ``l0c_top``, the flat timing reports in ``flat``, and
``manifest.txt`` with the commit and a checksum of every file. Corners are slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C for the cells and
-55 C for the SRAMs).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files
     - Content and source
   * - Layout
     - ``LEVEL.gds``
     - The routed layout with the SRAMs and, at the top, the partitions merged.
       No metal fill.
   * - Abstract
     - ``LEVEL.lef``
     - Outline, signal pins with their antenna areas, supply pins, and
       obstructions on every routing layer over the outline, less the keep-out
       on Metal1 to Metal4 at the top (section Keep-out)
   * - Timing
     - ``LEVEL.slow.lib``, ``LEVEL.typ.lib``, ``LEVEL.fast.lib``
     - Functional mode, one corner a session, from the routed database and its
       own extraction at that corner (below), with the constraints less the
       input driving cell. The top's views read the partition's view of the
       same corner.
   * - Netlist
     - ``LEVEL.v``
     - The routed netlist without fill cells, the top with the partitions as
       ``l0c_quad`` instances
   * - Parasitics
     - ``LEVEL.slow.spef``, ``LEVEL.typ.spef``, ``LEVEL.fast.spef``
     - Extracted from the routed layout with the kit's nominal rules, the slow
       corner with capacitance 12% above nominal and the fast corner 12% below
   * - Constraints
     - ``LEVEL.MODE.CORNER.sdc`` for the modes ``func`` and ``shift``
     - The committed constraints with the clock reference written out as
       numbers for the corner, and the insertion delay in a comment
   * - Budgets
     - ``LEVEL.MODE.budgets.txt``
     - Each port group with its clock and its minimum and maximum budget, as
       the constraints give them, counted from the mean clock arrival
   * - Flat timing
     - ``flat/MODE_CORNER.rpt``
     - Both levels linked flat at the slow and fast corners, with the worst
       paths, the paths across the partition edge, the skew between registers
       that exchange data, and the insertion delay of each level


The views are built by ``make handoff``, for the frozen design in
``build/handoff/frozen`` and for the ECO in ``build/handoff/eco``. Each Liberty
view is written in a session of its own, from the constraints without the input
driving cell of the slow library, so that the chip's drivers apply. Each rests on
its own extraction of the routed level, made in that session:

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

The constraints stand alone, without any other script. A timer reads them in the
same way as the committed ones, with each reference to the clock tree replaced
by a number. The maximum input delays add the late arrival at the reference
register and the minimum ones its early arrival, and output delays take the
same arrivals off. They still hold the flow's switch ``TEST_PINS_FREE``, under which
the functional constraints leave the scan and test pins free. Before a file is
handed off, OpenROAD reads it alone on the routed netlist and parasitics, and
must give every port the worst setup and hold slack that the committed
constraints give, within 0.2 ps, without a warning. In runs etop-01 and etop-02
this held for all 261 partition ports and all 741 top ports of both designs, in
both modes at the three corners.

The partition's budgets, from its constraints, are given below. Its views are
valid only with these budgets met at the top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (ns)
   * - ``tdc_valid``, ``tdc_data``
     - Input
     - 0.0 to 3.3
   * - ``close_*``, ``csr_clear``, ``csr_rd_addr``, ``csr_rd_valid``,
       ``drain_ready``, ``rst_n``, ``scan_en``, ``scan_in``, ``test_mode``
     - Input
     - 0.0 to 3.5
   * - ``csr_rd_ack``, ``csr_rd_data``, ``drain_*``, ``mark_*``, ``scan_out``
     - Output
     - 0.0 to 3.5
   * - ``tdc_ready``
     - Output
     - 0.0 to 4.1


What is not checked
===================

* The Liberty views are not compared with the layouts that they come from, and
  sign-off times the top by the partition's view. Flat timing across both
  levels is the project's own check, on its own extraction (runs ``checks-03``,
  ``signoff-10`` and ``signoff-11`` for both designs).
* Flat timing runs at the slow and fast corners only. The typical views and
  parasitics are not timed flat.
* The kit's extra DRC rules pass on the partitions of both designs. On the top
  they have not run to completion. In runs ``drcx-04`` on release 1.0's top,
  ``drcx-05`` on release 1.1's and ``drcx-06`` on release 1.1's ECO top, each
  without another sign-off on the machine, every deck but the latch-up deck ended
  with no marker; the latch-up deck (rules ``LU.c`` and ``LU.c1``) had run on one
  core for 5 h 21 min, 5 h 47 min and 6 h 20 min without a result when it was
  stopped. Runs ``drcx-01`` to ``drcx-03`` gave no result from that deck either,
  and the project's own deep-mode check of the kit's deck did not end on any top
  within a session (run ``drcx-07``). Sign-off's run of the extra rules was
  tried again on release 1.2's frozen top, which releases 1.3 and 1.4 keep (run
  ``drcx-08``), and passed: every deck ended with no marker, the latch-up deck
  after 4 h 53 min. It was not run on the ECO top.
  The latch-up rules alone, run by the project's own check flat in 200 um tiles
  (``make check-latchup``), found no marker on either top of releases 1.2 to 1.4
  (runs ``drcx-08``, ``signoff-12`` and ``signoff-13``). Tiles are not the kit's way of running
  these rules, and that they never hide a marker is not shown.
* Density is not checked, since the core is handed off without fill, and the
  chip's fill and its effect on the core's timing are not analysed.
* Antenna values in the abstracts are checked against the layout, and the top's
  antenna check reads them, but the chip's own wires to the core's pins are the
  chip's to check.
* The 100 ps bound on the skew between the ``clk`` and ``reg_clk`` ports is an
  assumption of the constraints and cannot be checked inside the core.
* The SRAMs have no test access. The ECO's parity logic is on the scan chains,
  but no test patterns were generated for either design.
