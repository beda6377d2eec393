=========================
Brienz-L0C specification
=========================

Brienz-L0C is the Level-0 trigger-primitive concentrator core of the trigger
board's concentrator ASIC. Sixteen TDC boards deliver primitives on 32-bit
valid/ready ports. The core files them by frame, sorts each frame by time,
removes hits that two neighbouring boards both report, and sends the frames as
packets, oldest first, on a 64-bit link. The design targets IHP SG13G2 and a
7.5 ns clock (133.3 MHz) and has two levels of hierarchy. The partition
``l0c_quad`` handles four boards. It is hardened once and instantiated four
times, as ``u_quad0`` to ``u_quad3``, where ``u_quadp`` takes boards 4p to
4p + 3. The top ``l0c_top`` contains the rest of the datapath (frame closing,
the second merge stage, duplicate removal, packet framing and the packet buffer)
and the AXI4-Lite registers. Ports and registers are specified in the interface
specification, and what the chip must provide is given in the integration notes.


Frames
======

Time is counted in ticks of the 40 MHz coarse clock. A frame is 256 ticks
(6.4 us). A primitive belongs to the frame given by the five upper bits of its
13-bit coarse time, and sorts within the frame by a 12-bit key made of the eight
lower coarse bits followed by the four fine bits. A fine bin is 1/16 of a tick
(1.5625 ns), which keeps the 13-bit coarse and 4-bit fine split of the AMT TDC
(Development of a New TDC LSI and a VME Module, section The AMT-2 chip). Frame
numbers are 5 bits wide and wrap every 32 frames (204.8 us). The bit positions
are given in the interface specification, section TDC ports.

Each board sends its frames in order. A frame begins with an open marker,
carries its primitives in nondecreasing key order and ends with an end marker.
Markers carry a frame number and are not stored.


Frame pointers
--------------

Storage is controlled by two 5-bit frame numbers. B points at the oldest frame
that is still open, and D at the oldest frame still to be drained, which equals
B when no closed frame is waiting. The frames B to B + F - 1 are open, and the
frames D to B - 1 are closed and wait to drain, where F is the sizing parameter
``OPEN_FRAMES``.

The frame-close controller at the top owns B and the top's copy of D, which
advances when the framer takes a frame's end token. Each partition follows B
from the close broadcast. Each page manager keeps a D of its own, which advances
once it has sent the end token of that frame. The top's D therefore does not run
ahead of any page manager's D. A page manager has F + 1 frame slots, for the
frames D to D + F.


Storage window
--------------

For its board, the input checker keeps the board frame (the frame number of the
most recent marker it accepted) and the lag L, a signed 8-bit number. The lag is
the number of frames closed since the last restart minus the board frame, both
unwrapped, and tells how far B is ahead of the board. Below, sext5(x) is a 5-bit
difference read as a signed number from -16 to 15.

* L grows by 1 with each close.
* When a marker of frame m is accepted, L falls by sext5(m - board frame) and
  the board frame becomes m. A marker found late leaves both unchanged.
* A close that would take L above +127 marks the board as lost instead.

The unwrapped distance of a word's frame n ahead of B is rel = sext5(n - board
frame) - L. The word is handled as follows, with D taken from the page manager.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Outcome
   * - rel < 0, or the board is lost
     - Late. The word is dropped and counted in LATE.
   * - 0 <= rel < F, (n - D) mod 32 <= F, and a free page if the word needs a
       new one
     - Stored.
   * - Any other case
     - Held. Ready stays low until the word can be stored.

Markers follow the same rule but take no page. An accepted end marker is
reported to the frame-close controller.

A board ahead of B has a negative lag and is held once rel reaches F, so a board
up to F - 1 frames ahead loses no word.

An end marker that is accepted while its frame closes by deadline affects only
that frame. The close raises the lag to 1, and the next open marker of the board
has rel = 0, is accepted and brings the lag back to 0. The board's next frame is
therefore stored as usual.

A board that has fallen behind is taken back with the first frame it sends that
is not yet closed, provided that frame is at most 15 frames after its last
accepted marker. Its words of older frames are dropped and counted as late
meanwhile. Once the lag reaches 16 no word or marker of the board can be
accepted, because the 5-bit difference cannot exceed 15, and the board stays
dropped until the next restart. Its frames then close by deadline with the board
marked missing. No word is stored 32 frames after its frame.


Page pool
---------

Each board has one two-port 256 x 32 SRAM, which holds 16 pages of 16 words. The
page manager takes a page from its free list when a word needs one and chains
the pages of each frame in a link table held in flops. A closed frame drains in
stored order, and its pages return to the free list as they are read. An empty
frame takes no page.

At an average of 16 primitives a frame (Poisson), a frame needs one page with
probability 0.57 and two with 0.43, or 1.43 pages on average. A board
F - 1 frames ahead holds F frames, and the chance that they need more than 16
pages is as follows.

.. list-table::
   :header-rows: 1

   * - F
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Pages needed on average
     - 11.5
     - 12.9
     - 14.3
     - 15.8
     - 17.2
   * - Probability of needing more than 16
     - 3e-6
     - 0.007
     - 0.085
     - 0.33
     - 0.66

When its frames need more pages than the pool has free, the board's ready stays
low until a drained frame returns pages, and no word is lost. Above F = 9 the
pool, not the frame slots, limits the skew that passes without holding the
board.

A board that fills all its pages within the oldest frame (more than 256
primitives) is held, and its end marker cannot enter. That frame then closes by
deadline, and the rest of its words from that board are dropped as late and
counted.


Closing

End markers
-----------

The frame-close controller keeps 16 end-marker flags for each open frame B to
B + F - 1 and sets them from the partitions' end-marker reports. A report for a
frame outside that window is ignored.

Frame B is closed as soon as its 16 flags are all set, or once its deadline is
reached, provided (B - D) mod 32 < F. At most one frame closes a cycle. A close
does the following:

* broadcasts the frame to the four partitions,
* clears the frame's flags and advances B,
* queues the frame number, the sequence number and the mask of boards without an
  end marker for the framer's header,
* counts FRAMES_CLOSED, MISSED for each missing board and, for a close by
  deadline, FRAMES_TIMEOUT.

The sequence number s of a frame counts the frames closed since the last
restart, starting at 0.


Deadlines
---------

The effective time T advances by one with each tick40 pulse while the block is
running, and it stands still while the window is full ((B - D) mod 32 = F) and
while ``link_valid`` is high with ``link_ready`` low. The frame with sequence
number s has its deadline at T = (s + 1) * 256 + TIMEOUT, which is its nominal
end plus the programmed timeout. T and the deadline are compared modulo 2^20 as
a signed difference, and the deadline is reached when T - deadline >= 0.

Because T stops whenever backpressure blocks closing or holds the ports, a link
stall moves the deadlines back by the length of the stall, and no frame closes
after the stall before the boards could send it.

TIMEOUT is chosen between two bounds. To tolerate a board k frames late, TIMEOUT
must be at least k * 256 ticks. While a board is dead, each frame closes at its
deadline, so the other boards run TIMEOUT / 256 frames ahead of B and are held
once that reaches F. TIMEOUT of (F - 1) * 256 or less avoids that. At F = 12
the two bounds leave 256 to 2,816 ticks. The reset value of 2,048 ticks
(51.2 us) tolerates a board eight frames late, and with a dead board the others
run eight frames ahead of B, three frames short of being held.


Burst start and end
-------------------

A rising edge of ``burst_start`` restarts the frame numbering. All TDC ports are
held (``close_hold``) from the fourth ``clk`` edge after it until the restart has
reached the partitions.

* If B = D, no closed frame waits to drain and the restart follows once the
  hold has reached the ports.
  Words already stored in open frames are discarded.
* Otherwise the controller closes all frames of the window B to B + F - 1, one a
  cycle as the window allows, each counted as a close by deadline unless all its
  end markers were in. The restart follows once D = B.

The restart clears T, B, D and the sequence number, and sends ``close_restart``
to all partitions. There each board gets board frame 0, lag 0 and loses the lost
mark, and each page manager gets D = 0 with all slots and pages free. Counters
keep their values. The block is then running.

A rising edge of ``burst_end`` notes E = T / 256 (rounded down), the sequence
number of the frame that T is in. Deadlines still apply to the frames up to E,
while a later frame needs all its end markers to close. The block stops running
once frame E has closed, or at once if it had already closed. T then stands
still.

Out of reset the block is stopped with B and D at 0. Until the first burst
start, words go into frames 0 to F - 1 and a frame closes only with all its end
markers.


Merge and duplicate filter
==========================

A page manager drains its frame D once the partition has seen that frame closed.
It sends the frame's words in stored order and then one end token. Two merge
levels in the partition and two at the top combine the sixteen streams. Each
merge passes the smaller key first and, between equal keys, the lower board. A
merge passes an end token only when both inputs show one, so frames do not mix.
Each frame therefore leaves in key order, with equal keys in board order and,
for one board, in stored order.

Boards b and b + 1 (b = 0 to 14, across partitions too) see some detector
elements twice. With K overlap channels, channel c of board b, for
127 - K <= c <= 126, sees the same element as channel c - (127 - K) of board
b + 1. With K = 4, channels 123 to 126 of board b pair with channels 0 to 3 of
board b + 1. A pair of primitives on such a pair of channels, with equal edge
flags and keys no more than W fine bins apart, is a duplicate. Each primitive is
checked against the eight primitives of its frame that came just before it in
the merged stream, whether those were kept or not. When any of them forms a
duplicate with it, the newer primitive is dropped and DUP_DROPPED counts it. K
and W are fields of DUP_CFG. K = 0, or CTRL bit 0 clear, turns the filter off.
A new setting applies from one primitive on, which can lie inside a frame.


Link packet
===========

A closed frame is sent as one packet of 64-bit words, in the order in which the
frames closed. The header opens the packet with the frame number, the sequence
number and the mask of missing boards. Pair words with two primitives each
follow, and a single word takes the last primitive of an odd count. The trailer
closes the packet with the number of primitives kept by the filter and a CRC-32
of the header and primitive words. A frame without primitives is sent as header
and trailer alone. Because the header names the frame, a primitive needs only
31 bits. At one primitive a cycle the pair words fill only every second link
cycle, which leaves room for the header and trailer, and frame boundaries cost
no throughput. The word formats and the CRC are given in the interface
specification, section Link port.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - Unit
     - Level
     - Function
   * - ``l0c_input_check`` x4
     - partition
     - Input register with one skid entry, markers, board frame and lag, the
       stored, held or late decision, end-marker reports
   * - ``l0c_page_manager`` x4
     - partition
     - Frame slots for F + 1 frames, free list of the 16 pages, page links kept
       in flops, writes on SRAM port A, drain on port B through a prefetch FIFO
   * - ``l0c_sram_2p`` x4
     - partition
     - One board's page memory (RM_IHPSG13_2P_256x32_c2_bm_bist)
   * - ``l0c_merge2`` x3
     - partition
     - Two-level four-way merge of the boards' drain streams
   * - ``l0c_reg_slice``
     - both
     - Register slice with valid, data and ready registered (``drain_`` port)
   * - ``l0c_quad_csr``
     - partition
     - STORED, LATE and HELD counters of the four boards on the ``csr_`` path
   * - ``l0c_reset_sync`` x2
     - top
     - Reset synchronizer, one per clock domain
   * - ``l0c_timebase``
     - top
     - Effective time T from ``tick40``, burst start and end
   * - ``l0c_frame_close``
     - top
     - End-marker table, deadlines, close broadcast, header queue, B and the
       top's D, MISSED and frame counters
   * - ``l0c_merge2`` x3
     - top
     - Merge of the four partition streams in two levels
   * - ``l0c_dup_filter``
     - top
     - Duplicate filter, two stages
   * - ``l0c_framer``
     - top
     - Pairing, header, single, trailer with count and CRC-32 at 64 bits a cycle
   * - ``l0c_packet_buffer``
     - top
     - 512-word buffer in two ``l0c_sram_1p`` banks
       (RM_IHPSG13_1P_256x64_c2_bm_bist), even and odd addresses in separate
       banks, bypass while empty
   * - ``l0c_axil_regs``
     - top
     - AXI4-Lite slave and configuration registers on ``reg_clk``
   * - ``l0c_csr_bridge``
     - top
     - Reads of core-domain registers and counter clear across the two clocks
   * - ``l0c_clock_gate``
     - both
     - Wrapper of the kit's test-enabled clock gate sg13g2_slgcp_1, used on
       rarely written register banks

In both SRAM wrappers the BIST inputs are tied off, A_DLY and B_DLY are tied to
1, and ``test_mode`` forces the memory enables low.


Sizing
======

``OPEN_FRAMES`` (F) is a parameter of ``l0c_top``, ``l0c_quad`` and the units
that need it, with a default of 12 and a range of 4 to 12. The partition is
placed four times with no parameter override. F sets the frame slots and their
lookup in each page manager, the 16 x F end-marker table and the window
compares. The skew tolerated is F - 1 frames, limited above F = 9 by the page
pool. F is set to 12 because the first synthesis, swept over the range, came
closest there to the estimates of 16,000 cells for the partition and 12,000 for
the top (76,000 as placed). The counts stand in the run record synth-01.


Placed size
-----------

The estimates counted the synthesized logic and registers but not what the
layout adds. The planned size is therefore the placed count of the routed
layouts of runs area-02 (partition) and route-05 (top), taken by ``make
cell-kinds``: 16,493 cells in the partition and 15,659 at the top, or 81,631 in
the core with four partitions.
Release 1.0 placed 17,518, 16,585 and 86,657 (run route-04). Fill cells, the
SRAMs and the placed partitions are not counted as cells.

Synthesis at F = 12 gives 14,006 cells in the partition and 12,543 at the top.
The top is synthesized against the partition's timing view, so its count moves
a little with each partition layout (12,472 for release 1.0, 12,487 for release
1.1). The scan swap exchanges flops for their scan twins one for one, so the
2,894 and 2,436 registers keep their count. The layout removes the buffers of synthesis and
some of its inverters and then adds the clock trees, the repair buffers, the
hold delay cells, the port buffers, the tie cells and the antenna diodes.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Kind
     - Partition, 1.0
     - Partition
     - Top, 1.0
     - Top
     - Core
   * - Logic from synthesis
     - 10,276
     - 10,271
     - 8,821
     - 8,891
     - 49,975
   * - Logic remapped by repair
     - 75
     - 46
     - 408
     - 379
     - 563
   * - Registers, plain
     - 1
     - 1
     - 10
     - 10
     - 14
   * - Registers, scan
     - 2,893
     - 2,893
     - 2,424
     - 2,426
     - 13,998
   * - Lockup latches
     - 0
     - 0
     - 1
     - 1
     - 1
   * - Clock gates
     - 6
     - 6
     - 26
     - 26
     - 50
   * - Clock tree buffers and inverters
     - 511
     - 495
     - 513
     - 516
     - 2,496
   * - Clock delay cells
     - 0
     - 0
     - 2
     - 2
     - 2
   * - Repair buffers and inverters
     - 2,340
     - 2,187
     - 2,858
     - 2,187
     - 10,935
   * - Hold delay cells
     - 105
     - 128
     - 66
     - 110
     - 622
   * - Port buffers, TDC ports
     - 136
     - 136
     - 544
     - 544
     - 1,088
   * - Port buffers, other ports
     - 108
     - 108
     - 164
     - 163
     - 595
   * - Scan chain port buffers
     - 16
     - 16
     - 8
     - 8
     - 72
   * - Tie cells
     - 1,017
     - 169
     - 720
     - 370
     - 1,046
   * - Antenna diodes
     - 34
     - 37
     - 20
     - 26
     - 174
   * - Placed cells
     - 17,518
     - 16,493
     - 16,585
     - 15,659
     - 81,631
   * - SRAMs
     - 4
     - 4
     - 2
     - 2
     - 18
   * - Power at sign-off (mW)
     - 20.51
     - 20.39
     - 106.86
     - 106.11
     - 106.11

The core column is four partitions and the top of the present layouts. The
power of the top includes its four partitions and the SRAMs, as sign-off's
figure does, on the workload run at the typical corner: release 1.0's from run
signoff-07, the present from run signoff-11. The ECO design reads 21.10 mW in
the partition and 108.77 mW at the top (release 1.0: 21.10 and 109.22).

One tie cell holds up to eight tied pins of one SRAM side within 40 um, which
the fanout limit of 8 allows (run tie-01). The partition's 169 tie cells hold
its SRAMs' BIST inputs, byte masks and delay controls. At the top the repair
merges the tie cells of standard cells, and most of the top's tie cells hold
the reset pins of registers without a reset, since every register of the kit
has one.

Both levels stay above the estimates for the following reasons.

* The fanout limit of 8, which sign-off holds on every net, asks at least 415
  buffers for each net of 2,899 loads. The partition has two, its reset and
  its scan enable, and their trees take 1,046 of the cells that its layout
  adds. The scan enable of the top reaches 2,436 registers and the four
  partitions.
* Sign-off asks a buffer at each port, at each level that it judges. Every
  TDC input therefore passes a buffer at the core's pin and another at the
  partition's pin (1,088 cells in the core). Hold repair adds four buffers on
  these ports at the top (run route-05).
* At the top, synthesis alone gives 12,543 cells against the estimate of
  12,000.
* The clock trees (2,496 cells) and the hold delay cells (622) follow from the
  fanout limit on the clocks and from the hold margins.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
     - Source
   * - ``clk``
     - 7.5 ns
     - both levels
     - core clock
   * - ``reg_clk``
     - 15 ns
     - top
     - ``clk`` divided by two in the chip's clock generator, edge aligned

The two clocks are synchronous and each is defined at its port, and a path from
one to the other is timed against a single 7.5 ns window. The chip holds the
skew between the two ports to 100 ps at most, and the constraints widen the
uncertainty of paths between the two clocks, either way, by that amount. Timing
is signed off at the slow corner (1.08 V, 125 C) for setup and hold and at the
fast corner for hold, with 5% on-chip variation, 0.2 ns setup and 50 ps hold
uncertainty.

Each clock domain has a reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for
``reg_clk``. In ``l0c_reset_sync`` the raw reset enters the data input of a
chain of three flops, which have no asynchronous clear, and the reset both
asserts and releases on a clock edge. All flops of the domain take their reset
from the end of that chain, and whatever one domain's reset changes reaches the
other domain on timed paths only. The partitions get the top's synchronized core
reset after two further register stages, the same number for each. Their
``rst_n`` is synchronous at their boundary and all four leave reset together.
What each reset alone does is given in the interface specification, section
Resets.

There are two modes, ``func`` and ``shift``. Scan shift sets ``scan_en`` and
``test_mode`` to 1 and drives the 25 MHz scan clock into both clock ports.


Latency

Edge 0 is the ``clk`` edge at which a TDC port takes the end marker that
completes a frame. Latency is the number of edges from there until the frame's
first primitive word is on the link.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Station
   * - 0
     - Input register in ``l0c_input_check``
   * - 1
     - End-marker report register (``mark_``)
   * - 2
     - Frame-close controller input register
   * - 3
     - Close decision
   * - 4
     - Close register at the partition's north edge
   * - 5
     - Drain start, SRAM port B address registered
   * - 6
     - SRAM read data captured beside the macro
   * - 7, 8
     - Partition merge levels
   * - 9
     - Partition register slice (``drain_`` port)
   * - 10
     - Top merge input register
   * - 11, 12
     - Top merge levels
   * - 13, 14
     - Duplicate filter
   * - 15, 16
     - Framer, pairing and word
   * - 17
     - Packet buffer output register (bypass while empty)
   * - 18
     - Link output register

The first primitive word is on the link after edge 18, without contention. The
limit is 22. Four edges are spare, and a station added later must replace one of
these. The header leaves ahead of the first pair.


Throughput
==========

The output sustains one primitive a cycle. Each merge, the duplicate filter and
the framer take one token a cycle. A link word carries two primitives, so a
frame of N primitives needs N / 2 pair words plus a header and a trailer, which
fit in the N cycles that its primitives take for N of 4 or more. The only loss
is the end token that each frame passes through the merges, one cycle a frame.
Over frames of 1,024 primitives this gives 1,000 x 1,024 / 1,025 = 999
primitives per 1,000 cycles, against a target of 990, which leaves about ten
idle cycles a frame for drain restarts across frame boundaries.

The packet buffer holds 512 link words (two SRAMs of 256), about one full frame
of 1,024 primitives, to ride through short link stalls. When it is full the
framer, the merges and the drains stop, T stops and the boards are held once the
window is full.


Partition budgets
=================

The core's port budgets are fixed requirements, and the partition's are set
here. A budget is the delay outside the block, counted from the mean clock
arrival at the block's registers.

* The north ports (``drain_``, ``mark_``, ``close_``, ``csr_``, ``rst_n``, scan
  and test ports) have 3.5 ns. This leaves the top 3.5 ns for clock to output
  and up to 1.4 mm of wire from its band to a partition pin, and the partition
  7.5 - 0.2 - 3.5 = 3.8 ns inside.
* ``tdc_valid`` and ``tdc_data`` have 3.3 ns, the top's 3.0 ns plus 0.3 ns for
  the buffer and wire in the south strip. The partition keeps 4.0 ns to its
  input register.
* ``tdc_ready`` has 4.1 ns. The chip times ``tdc_ready`` from the edge at the
  core's ``clk`` port, and that edge reaches the partition's clock pin later by
  the top's trunk delay, about 0.8 ns at the slow corner for ``u_quad3``, whose
  clock pin is about 2.3 mm from the west edge. The budget is therefore 3.0 ns
  outside plus 0.3 ns of top wire plus 0.8 ns of trunk. The partition keeps
  3.2 ns, and ``tdc_ready`` comes straight from a flop to fit it. Flat timing
  across both levels checks the real trunk delay.


Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle W x H. Utilization counts the placed cells of
both levels and the SRAMs against the core area without the keep-out, which the
chip owns. The keep-out is a square of side H / 4 in the north-east corner, so
the usable area is 1.5 H^2 - H^2 / 16 = 1.4375 H^2.

The SRAMs take 1,726,627 um2: sixteen 702.83 x 136.97 um two-port macros
(96,267 um2 each) and two 784.48 x 118.78 um single-port macros (93,181 um2
each). The estimate for the cells is 76,000 at about 20 um2, or 1.52 mm2 as
placed. Cells and SRAMs together take 3.247 mm2. At 52% utilization the usable
area is 6.244 mm2, which gives H = 2,084 um, W = 3,126 um and a keep-out square
of 521 um. These figures were the plan's estimates.

The outline is fixed at RTL freeze from the routed layouts (run record route-03).
The cells of both levels take 1.531 mm2 (87,253 cells: 4 x 17,439 in the
partitions and 17,497 at the top, with scan, clock trees and repair), so cells
and SRAMs take 3.257 mm2. The die is 3,146.88 x 2,097.90 um (6.602 mm2), with a
keep-out square of 524.5 um, and the utilization is 51.7%. The core stops one
row short of the south and north edges so that the Metal1 rails stay inside the
die, which is why the die is slightly larger than 52% alone would give.


Partition row
-------------

The partitions form one row at the south edge, ``u_quad0`` at the west end and
the others in board order, separated by plain channels of 10 um. A partition is
one SRAM strip (702.83 um) plus a corridor of 29 um on each side, 760.8 um wide,
so the row is 4 x 760.8 + 3 x 10 = 3,073 um. A strip of top rows, about 16 rows
(60 um), runs under the row for the TDC port buffers. The keep-out starts three
quarters of H (1,563 um) above the south edge, so a partition may be at most
about 1.50 mm tall for ``u_quad3`` to stay below it.

The row fits while W >= 3,073 um. That needs H >= 2,049 um, a usable area of
6.035 mm2 and, at 52%, a placed cell area of at least
0.52 x 6.035 - 1.727 = 1.41 mm2 (18.6 um2 a cell at 76,000 cells). With the
corridors at their smallest width of 24 um the row is 3,033 um and the
break-even falls to 1.33 mm2. The break-even is checked against the cell area at
the first synthesis and again before the outline is fixed. If the measured area
is lower, the floorplan is worked out again before the outline is set. The
measured 1.531 mm2 lies above the break-even. Each routed partition is
762.24 x 1,417.50 um with corridors of about 29.7 um, so the row is 3,079 um
and leaves 68 um of the die's width free.


Partition
---------

No SRAM is rotated, because Metal2 and Metal4 run vertically in the kit. Rows
stop 2.1 um beside each SRAM and 2.42 um above and below it at both levels: the
SRAM's NWell reaches its edges, a cell's NWell reaches up to 0.30 um past its
own, and the kit wants 1.8 um of PWell between NWells of different nets. The
core of each level stops one row short of the south and north die edges, so the
Metal1 rails stay inside the die. The
macros' pins sit on one long edge (south in R0). From south to north the
partition contains:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Block
     - Orientation
     - Content
   * - South strip
     -
     - TDC pins and their horizontal routes to the corridors
   * - S0
     - MX
     - SRAM of board 0, pins facing north
   * - Channel A
     -
     - Boards 0 and 1: input checks, page managers, first merge level
   * - S1
     - R0
     - SRAM of board 1, pins facing south
   * - S2
     - MX
     - SRAM of board 2, back to back with S1
   * - Channel B
     -
     - Boards 2 and 3, as channel A
   * - S3
     - R0
     - SRAM of board 3
   * - Band N
     -
     - Second merge level, register slice, ``csr_`` counters, ``close_`` and
       ``mark_`` registers

A board's control logic is placed at the centre of its SRAM's pin edge, next to
the address and enable pins, and its capture registers for the read data are
placed next to the data pins. The channels and band N take the rows that the
cell area needs at the placement density. At 16,000 cells of 20 um2 and 55%
density they need 0.58 mm2, or 765 um of the partition's height, which with the
548 um of SRAM strips and the south strip makes a partition about 1.35 mm tall.
The height is fixed by the outline step from the synthesized cell area.

The ``drain_`` pins lie west of the centre of the north edge, within about
290 um of the partition's west edge, so that the stream of ``u_quad3`` leaves
west of the keep-out.


Corridors
---------

The side corridors are the only way past the SRAM strips for vertical routes.
The east corridor takes boards 2 and 3 from the south edge to channel B, and the
west corridor takes the merged stream of channel A north and the control from
band N south. The busiest cut is between S1 and S2.

.. list-table::
   :header-rows: 1

   * - Signals across S1 and S2
     - Count
   * - TDC ports of boards 2 and 3
     - 68
   * - Merged stream of channel A (data, last, valid, ready)
     - 32
   * - End-marker reports of boards 0 and 1
     - 12
   * - Close broadcast to channel A
     - 8
   * - Counter events of boards 0 and 1
     - 6
   * - Reset, ``scan_en``, ``test_mode``
     - 3
   * - Scan chain segments
     - about 8
   * - Total
     - about 140

A corridor w um wide holds about w / 0.48 - 1 tracks on each of Metal2 and
Metal4. At 29 um that is 59 a layer, 118 a corridor and 236 in all, and the
corridors are about 60% used. At 24 um they hold 196 tracks and are 71% used,
and at 23 um 184 tracks and 76%. The 24 um minimum keeps corridor use below 75%.
Corridor congestion is checked at global routing.


Top
---

Above the partition row and beside the keep-out is the top's band, 521 um tall
and 2,605 um wide at the estimated outline. The four partition streams meet at
its centre, about 1.30 mm from the west edge, which is off the die's centre
because of the keep-out. The packet-buffer SRAMs (2 x 784.48 um) are placed next
to each other close to the north edge in MX, with their pins to the north,
between the framer and the link pins. The registers and the AXI4-Lite pins
occupy the west end of the north edge. Nothing of the core is placed in the
keep-out, and the only layout over it is the top's power straps on TopMetal1 and
TopMetal2.


Power
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - Partition
     - Metal1 rails, horizontal Metal5 straps over the SRAMs that cross their
       vertical Metal4 supply pins, and vertical TopMetal1 straps, which are the
       partition's supply pins
   * - Top
     - Metal1 rails in the top's rows, Metal5 straps over the two packet-buffer
       SRAMs across their Metal4 VDD and VDDARRAY bands, and a mesh of TopMetal1
       and TopMetal2 whose TopMetal2 straps land on the partitions' TopMetal1
       pins

There is no ring, since the partition row fills the core's width. The chip's
grid connects to the ends of the TopMetal2 straps on the west and east edges and
of the TopMetal1 straps on the north edge. These are the core's supply pins and
the feed points of the drop analysis. VDDARRAY is joined to VDD. Because the
drops of the two levels add up, the static drop limit of 3% per rail is split
between them. The partition may lose 1.0% from its TopMetal1 pins, and the top
2.0% from the feed points.


Clock trees
===========

Inside the partition, a balanced tree from the clock pin drives all registers,
with no buffer driving more than eight loads (the kit's fanout limit) and no
cluster of sinks wider than 100 um, so that no leaf net has to route round an
SRAM. The tree spends no skew on data paths and is built to a skew limit of
0.1 ns. Its trunk runs on Metal4 and Metal5 from the clock pin in the middle of
the north edge to corners up to 1.8 mm away. About 2,900 sinks take two levels
of ``buf_4`` under five trunk levels. The SRAMs' clock pins are left out of the
balanced tree and get a buffer of their own beside them. It is fed from the
tree net within 600 um whose arrival at the slow corner lies nearest to 0.8 ns
before the registers' mean, which gave a lead of 0.5 to 0.7 ns in run
``clock-01``. The lead holds the SRAMs' data inputs, which would otherwise need
hold buffers, and takes setup slack from their write paths, which have it to
spare.

At the top, ``clk`` comes in on the west edge. The trunk runs on Metal4 to
TopMetal2 and reaches the clock pins of the four partitions first. The top's
own registers get extra delay equal to the insertion delay inside a partition,
read from the partition's timing views, so that both levels clock at the same
moment. The ``reg_clk`` tree is brought level with the ``clk`` tree by delay
cells at its port. Flat timing across both levels judges the skew between
registers that exchange data, which must stay within 300 ps, and the hold at
the TDC inputs, where the trunk delay works against it.

With these trees the clock reaches the registers of both levels about 1.9 ns
after the core's port at the slow corner and 0.85 ns at the fast corner, of
which 1.2 and 0.53 ns lie inside the partition (run ``clock-01``).


Verification
============

The reference model works at transaction level and is written before the RTL.
From the TDC words, the timing inputs and the register settings it predicts each
packet on the link (header fields, primitive order after the filter, counts, CRC
and missing masks) and the counters. The testbench ``l0c_tb`` checks itself
against the model. It is written from this specification by an engineer who does
not write the RTL, instantiates ``l0c_top`` once as ``dut`` with default
parameters, compares the complete link stream in each run and reads the counters
over AXI4-Lite where a run depends on them. The partition is exercised inside
the top, and a bench of its own, ``l0c_quad_tb``, drives its ports directly for
what the top never does: ``drain_ready`` low in any cycle and counter reads in
consecutive cycles.

Each run ends with BENCH PASS or BENCH FAIL, a watchdog ends a hung run, and all
twelve runs together take less than 40 s in Verilator. They give the same result
in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - smoke
     - A few frames from all boards
   * - workload
     - Ten or more closed frames of 1,024 or more primitives (16 boards of 64)
       queued, with the link always ready. The run prints the line
       ``FIGURE primitives_per_kcycle N``, where N is 1,000 times the primitives
       of the measured frames divided by the cycles between their first and last
       primitive words, and fails below 990. Its activity is used for power.
   * - latency
     - No contention. The run prints the line ``FIGURE close_latency_cycles N``,
       counted from the edge at which a frame's last end marker is accepted to
       the edge at which its first primitive word is on the link, which must be
       at most 22.
   * - timeout
     - Closes by deadline, late words, words that race a close, an end marker
       that meets the deadline (only its frame affected), and a board that sends
       more than 256 primitives in one frame
   * - skew
     - A board F frames of 16 primitives on average ahead, held by its page
       pool alone (no word lost, held cycles counted), a board F frames ahead
       held by the window, and one board that starts F - 1 frames behind and
       catches up seven frames while the link is stalled and closed frames wait
       to drain
   * - silent
     - A board silent for at least 17 frames that resumes with its old frames,
       and a dead board while the others run, kept until it is marked lost and
       taken back by a restart
   * - backpressure
     - ``link_ready`` low for more than 32 frame periods under traffic with the
       packet buffer full, then released, with all frames complete and in order
   * - dupfilter
     - Pairs at W and W + 1, at the ends of the K overlap channels, same and
       different edge flags, boards 3 and 4 across a partition boundary, filter
       off
   * - burst
     - Burst start and end, and a restart with frames still open and draining
   * - registers
     - All registers: reset values, write and read back with byte strobes,
       read-only and unmapped addresses, a read and a write together, counter
       clear, and counters taken past their lower 16 bits
   * - resets
     - Each reset alone in mid-traffic, no transfer during reset, a core reset
       at every cycle of a counter read, an access in the first cycle after
       each reset ends, and test mode with a packet waiting on the stalled link
   * - random
     - Random traffic and ready patterns against the model (seed 1)

In the ECO design the bench comes patched from ``eco/``. Every TDC word then
carries odd parity in bit 6, so that the twelve runs mean what they did, and the
smoke run goes on with the parity checks (``+test=smoke +parity``), since the
bench has no room for a thirteenth run. They send bad words on every board
between good ones, on data words and on both kinds of marker, in the cycle of a
burst start and with a frame already closed, lose one end marker to a bad bit 6,
take PARITY of one board past 65,535 with ``tdc_ready`` never low, clear it
through CTRL bit 1, and read it in the first cycle after each reset ends.

A second bench of the top, ``l0c_rules_tb``, checks the rules of a burst start
and of the resets at the ports with its own drivers and link monitor, in both designs. It counts for coverage and
mutants in the top's sign-off, though not at a release.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - burst_hold
     - A burst start with B = D while board 5 offers words of its closed frame
       one a cycle up to the third edge after the start. No port takes a word
       from the fourth edge until the restart, the ports are held by the
       eighth, the old words count in LATE and none leaves on the link, and the
       seven new frames leave with exactly their primitives.
   * - restart_waiting
     - With B = D = 20, board 5 opens and ends frames 20 to 31, then offers the
       open marker of its next frame (number 0, twelve frames ahead, so held)
       and one primitive, which waits behind it with ``tdc_ready`` low. A burst
       start follows. Both words count in LATE and neither leaves on the link,
       although the new numbering would store them, and the three new frames
       leave with exactly their primitives.
   * - reset_ports
     - Six register resets into reads and writes offered in every cycle, with
       no ready and no response valid on any channel at any ``reg_clk`` edge of
       the reset, then a core reset while a packet leaves, with ``link_valid``
       low at every ``clk`` edge of the reset

The partition's bench has its own checks of the ``drain_`` and ``csr_`` rules of
the interface specification. It predicts each frame's tokens from the words it
sends, and counts STORED, LATE, HELD and, in the ECO design, PARITY from its
ports. It counts for coverage and mutants in the partition's sign-off, though
not at a release.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - drain
     - A frame's first token with ``drain_ready`` low, tokens gathered behind a
       two-token frame, frames closed in consecutive cycles, ``drain_ready``
       low one cycle in three
   * - random
     - Forty frames closed as their end markers arrive, one board of each frame
       with up to 40 primitives (three pages), random ``drain_ready`` (seed 1)
   * - counters
     - Late words of a closed frame, all counters read in consecutive cycles,
       and a clear in the cycle of a read

Beyond these runs, the sign-off run repeats the testbench on the synthesized and
final netlists, measures coverage and mutants, and checks equivalence, timing,
layout, the power grid and static drop. The project's scripts shift a pattern
through each scan chain, check in a brief four-state simulation that no control
output is unknown after reset, time both levels flat, check the outline and
utilization, and report corridor congestion at global routing.

Four mutants of the sign-off draw survive (run ``bench-01``) because no port or
register can show them. Each was read in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mutant
     - Change
     - Why no test can see it
   * - top 15
     - Clock of the answer register's gate in ``u_quad1``'s counter block
       inverted
     - The answer register then loads half a cycle early. That shows on
       ``csr_rd_data`` only when a second read follows in the next cycle, and
       the top sends one read at a time, several cycles apart.
   * - top 17
     - ``close_restart_q`` of ``u_quad0`` never reset
     - The register loads ``close_restart`` at every edge, and the value differs
       only while the partition is in reset. In the cycle in which the
       partition leaves reset ``close_restart`` is still low, because the
       frame-close controller left reset only two edges earlier.
   * - top 99
     - The match of slot 6 in ``u_quad3``'s board 3 ignores the slots before it
     - Slot frame numbers are distinct, so a word matches one slot at most and
       the part that the mutant cuts is always 0.
   * - partition 103
     - The head page of a slot in board 1 is loaded in every cycle, not only at
       the slot's first store
     - Only the head of an empty slot changes. The first store sets it again,
       and before that it reaches only the read address of the page SRAM with
       the read enable low.

Parity ECO
==========

The parity check and the PARITY counters (interface specification, sections
Parity check and Registers) are made as an ECO on the routed partition. The
frozen design's RTL, constraints and layout scripts are left as they are, so the
frozen databases can still be rebuilt. The RTL change is a patch in ``eco/``,
which the build applies to a copy of the sources together with the patches of
the bench and the model. That copy is synthesized with the frozen design's
script, and the result is the reference for equivalence and the ECO's
synthesized netlist at sign-off.

The layout change is a script on the routed partition's database, written as a
variant of the partition's flow with its own final report, GDS and timing views.
It edits the netlist by hand and finds every net and cell it touches by name or
by its pins, never by coordinates. For each board it adds:

* a tree of two-input exclusive-OR gates over the 32 data inputs behind their
  port buffers, whose last stage is drawn twice to give odd and even parity,
* a gate for the valid of a good word, which replaces ``tdc_valid`` at the loads
  that feed the port register, the skid entry and the ready register, while the
  load that forms ``held_event`` keeps the raw ``tdc_valid``,
* the register ``parity_event``, set when ``tdc_valid`` and ``ready_q`` are high
  and the parity is even.

In the register block each board gets PARITY, 16 registers with a saturating
increment and the clear. Each bit flips when the step and all bits below it are
1, from short prefixes of each group of four bits, so that no 16-stage chain
lies between the parity event and the registers. The low half of the read
register takes the OR of its old input and PARITY of the addressed board at word
index 3. The old select gives 0 at that index, so the result is the patched RTL's.
New registers carry the names that synthesis gives the patched RTL's registers,
which lets equivalence and sign-off pair them.

New registers take clock and reset from the trees of the registers beside them.
A group of up to eight joins a net of the same depth within 60 um that has room,
or else gets a new repeater of the leaf's kind on a net one level up, so the
kit's fanout limit of 8 holds and the new registers sit as deep in the tree as
their neighbours. The 68 new registers of each partition are scan flops, each
joined to the chain of a neighbour, with the chain lengths given in the
integration notes, section Scan and test.

New cells go to free sites next to the cells they connect to. The filler cells
are removed first, and every frozen cell is locked from the first placement to
the end, because the router also moves unlocked cells to reach new pins. Only
nets that touch a new cell lose their wires and are routed again. Repair then
works on the new logic alone, with frozen cells neither sized nor moved, and pads
only hold ends that miss a margin of 0.03 ns, so that frozen paths keep the hold
slack they were signed off with. The D input of a new register gets delay cells
up to the flow's hold margin of 0.1 ns, because hold at the TDC inputs shrinks at
the top, where the partition's clock arrives after the top's.

The ECO has its own sign-off configuration with the partition's locked limits.
It keeps the ports, the pin shapes and their order, the outline and the place of
every start cell, the SRAMs included. The changed instances (added, removed,
resized and moved) must stay under 5% of the frozen partition's 16,493 placed
cells, so at most 824, which the ECO's sign-off configuration checks as a goal. The edit itself adds 512 cells: 140 in the input checkers,
316 in the counters, 35 in the read path and 21 clock and reset repeaters.
