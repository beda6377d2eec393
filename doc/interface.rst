=====================
Brienz-L0C interface
=====================

The core ``l0c_top`` has sixteen TDC input ports, one link output port, three
timing inputs, an AXI4-Lite register port on ``reg_clk``, and clock, reset and
scan ports. The partition ``l0c_quad`` carries the TDC ports of its four boards
at its south edge and the ``drain_``, ``mark_``, ``close_`` and ``csr_``
interfaces to the top at its north edge. Partition board b of ``u_quadp`` is
board 4p + b of the core.

Signals are active high unless the name ends in ``_n``. Cycle k is the clock
period that ends at edge k, and a signal is high in cycle k when it is high at
that edge. A valid/ready pair transfers at an edge at which both are high, and a
sender keeps valid and data steady until the transfer. A budget is the delay
outside the block, counted from the mean clock arrival at its registers, as
input delay on an input and output delay on an output. The budgets apply in
``func`` mode. In ``shift`` mode each port has 40% of the 40 ns period (16 ns).


Core ports
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 16 12

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
   * - ``clk``
     - in
     - 1
     -
     - west
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - none
     - west
     - asynchronous
   * - ``reg_rst_n``
     - in
     - 1
     - none
     - west
     - asynchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - 3.0
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - west
     - 3.0
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - 3.0
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - west
     - 3.0
   * - ``tdc_valid``
     - in
     - 16
     - ``clk``
     - south
     - 3.0
   * - ``tdc_ready``
     - out
     - 16
     - ``clk``
     - south
     - 3.0
   * - ``tdc_data``
     - in
     - 512
     - ``clk``
     - south
     - 3.0
   * - ``burst_start``
     - in
     - 1
     - ``clk``
     - west
     - 4.1
   * - ``burst_end``
     - in
     - 1
     - ``clk``
     - west
     - 4.1
   * - ``tick40``
     - in
     - 1
     - ``clk``
     - west
     - 4.1
   * - ``link_valid``
     - out
     - 1
     - ``clk``
     - north
     - 3.4
   * - ``link_ready``
     - in
     - 1
     - ``clk``
     - north
     - 3.4
   * - ``link_data``
     - out
     - 64
     - ``clk``
     - north
     - 3.4
   * - ``axil_awaddr``
     - in
     - 12
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_awvalid``
     - in
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_awready``
     - out
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_wstrb``
     - in
     - 4
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_wvalid``
     - in
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_wready``
     - out
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_bresp``
     - out
     - 2
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_bvalid``
     - out
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_bready``
     - in
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_araddr``
     - in
     - 12
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_arvalid``
     - in
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_arready``
     - out
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_rresp``
     - out
     - 2
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_rvalid``
     - out
     - 1
     - ``reg_clk``
     - north
     - 7.5
   * - ``axil_rready``
     - in
     - 1
     - ``reg_clk``
     - north
     - 7.5

Board b uses ``tdc_valid[b]``, ``tdc_ready[b]`` and ``tdc_data[32b+31:32b]``.
The pin order on each edge is given in the integration notes, section Pins.


Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 16 12

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
   * - ``clk``
     - in
     - 1
     -
     - north
     -
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - north
     - 3.5
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - north
     - 3.5
   * - ``tdc_valid``
     - in
     - 4
     - ``clk``
     - south
     - 3.3
   * - ``tdc_ready``
     - out
     - 4
     - ``clk``
     - south
     - 4.1
   * - ``tdc_data``
     - in
     - 128
     - ``clk``
     - south
     - 3.3
   * - ``drain_valid``
     - out
     - 1
     - ``clk``
     - north, west of centre
     - 3.5
   * - ``drain_ready``
     - in
     - 1
     - ``clk``
     - north, west of centre
     - 3.5
   * - ``drain_last``
     - out
     - 1
     - ``clk``
     - north, west of centre
     - 3.5
   * - ``drain_data``
     - out
     - 29
     - ``clk``
     - north, west of centre
     - 3.5
   * - ``mark_valid``
     - out
     - 4
     - ``clk``
     - north
     - 3.5
   * - ``mark_frame``
     - out
     - 20
     - ``clk``
     - north
     - 3.5
   * - ``close_valid``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``close_frame``
     - in
     - 5
     - ``clk``
     - north
     - 3.5
   * - ``close_restart``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``close_hold``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``csr_rd_valid``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``csr_rd_addr``
     - in
     - 6
     - ``clk``
     - north
     - 3.5
   * - ``csr_clear``
     - in
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``csr_rd_ack``
     - out
     - 1
     - ``clk``
     - north
     - 3.5
   * - ``csr_rd_data``
     - out
     - 32
     - ``clk``
     - north
     - 3.5

The TDC pins of the partition lie directly above the core's TDC pins of the same
boards. The derivation of these budgets is in the specification, section
Partition budgets.


TDC ports
=========

A board sends 32-bit words on its valid/ready port. A primitive has the
following fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:25
     - Channel, 0 to 126
   * - 24
     - Edge flag
   * - 23:11
     - Coarse time in 40 MHz ticks (bits 23:19 are the frame number)
   * - 10:7
     - Fine time in 1.5625 ns bins
   * - 6:0
     - Width, carried unchanged

The key of a primitive is bits 18:7. A word on channel 127 is a marker. In a
marker bit 24 is 0 for a frame open and 1 for a frame end, bits 23:19 give the
frame number, and bits 18:0 are ignored.

A board sends each frame as an open marker, its primitives in nondecreasing key
order and an end marker, and sends its frames in order. What the core does with
each word (stored, late or held) is given in the specification, section Storage
window. A late word is accepted and dropped, so it does not hold the port.

A port accepts up to one word a cycle. ``tdc_ready`` comes from a flop and does
not depend on ``tdc_valid`` in the same cycle. It is low in these cases:

* while the partition is in reset, from two ``clk`` edges after the core domain
  enters reset (section Resets),
* while a restart is pending after a burst start (section Timing inputs),
* while the word at the head of the port is held and one more word waits behind
  it. At most one word is accepted behind a held word.

HELD of the board counts every cycle in which ``tdc_valid`` is high and
``tdc_ready`` is low.


Parity check
------------

The ECO design (the frozen design with the parity change, built from ``eco/``)
takes bit 6 of every TDC word, the top bit of the width, as odd parity over the
word. A word is good when its 32 bits hold an odd number of ones. The frozen
design takes every word whatever its bit 6, and reads 0 at 0x10C + 0x40b.

The check is made on the word as the port takes it, for data words and markers
alike. A bad word completes its transfer (``tdc_valid`` and ``tdc_ready`` high)
and is dropped before the input register, so it never holds the port and never
lowers ``tdc_ready``. It opens, fills and closes nothing, leaves the board's
frame number and lag unchanged, and is counted in PARITY of the board only, not
in LATE or STORED. HELD is unchanged, since it counts cycles with ``tdc_valid``
high and ``tdc_ready`` low whatever the word.

A dropped open marker has no other effect. The board's primitives of that frame
are still stored, because a word's frame comes from its own coarse time, and
the lag is brought back by the board's next good marker. A dropped end marker is
a marker that never came: the frame can no longer close on all sixteen end
markers, closes at its deadline with the board marked missing, and MISSED and
the lag of the board count it.

Good words pass unchanged, so the width field of a primitive on the link still
holds the parity bit as the board sent it, and the trailer's CRC covers it.


Link port
=========

``link_valid`` and ``link_data`` come from the link output register. Once
``link_valid`` is high it stays high with ``link_data`` steady until the
receiver takes the word, except in a core reset (section Resets). ``link_ready``
may be low in any cycle. While ``link_valid`` is high and ``link_ready`` low,
the effective time stops and no deadline passes.

Each closed frame leaves as one packet, and packets leave in close order. A
packet is a header, the frame's primitives as pair words with a single word for
an odd last primitive, and a trailer. Within a packet the primitives are in key
order, with equal keys in board order. An empty frame is a header and a trailer.
The next header follows the previous trailer.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits 63:62
     - Fields (other bits 0)
   * - Header
     - 00
     - 61:57 frame number, 56:41 missing-board mask (bit 41 + b set when board
       b's end marker was not received at the close), 40:25 sequence number
   * - Pair
     - 01
     - 61:31 first primitive, 30:0 second primitive
   * - Single
     - 10
     - 61:31 primitive
   * - Trailer
     - 11
     - 47:32 primitive count of the packet, 31:0 CRC-32

The sequence number counts the frames closed since the last restart, from 0, and
wraps at 16 bits. A primitive takes 31 bits on the link.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 30:27
     - Board, 0 to 15
   * - 26:20
     - Channel
   * - 19
     - Edge flag
   * - 18:11
     - Coarse time bits 7:0
   * - 10:7
     - Fine time
   * - 6:0
     - Width

The CRC-32 is the IEEE 802.3 CRC as zlib computes it (reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF). It covers the header, pair and single words
of the packet, each taken as eight bytes with bits 7:0 first. The trailer is not
covered.

As an example, frame 3 with sequence number 35 closes with board 5 missing and
three primitives: board 0, channel 5, edge 0, coarse 0x12, fine 3, width 10
(0x0050918A), board 4, channel 9, edge 1, coarse 0x12, fine 7, width 20
(0x20989394), and board 2, channel 100, edge 0, coarse 0x40, fine 0, width 5
(0x16420005).

.. list-table::
   :header-rows: 1

   * - Word
     - Value
   * - Header
     - 0x0600400046000000
   * - Pair
     - 0x402848C520989394
   * - Single
     - 0x8B21000280000000
   * - Trailer
     - 0xC0000003903AE5C1

An empty frame 0 with sequence number 0 and no board missing is the header
0x0000000000000000 and the trailer 0xC00000006522DF69.


Timing inputs
=============

``tick40``, ``burst_start`` and ``burst_end`` are synchronous to ``clk``.

``tick40`` is a pulse one ``clk`` cycle wide, on average once every 25 ns, with
at least one low cycle between pulses (for example gaps of 3, 3 and 4 cycles).
The effective time T counts the pulses while the block is running and T is not
stopped.

``burst_start`` and ``burst_end`` act on their rising edge, a low cycle followed
by a high one. Each must stay high and then low for at least one cycle. The
rules for a burst start, a burst end and the deadlines are in the specification,
sections Deadlines and Burst start and end. A rising edge of ``burst_start`` is
ignored while a restart is pending. A rising edge of ``burst_end`` is ignored
while the block is not running and while a restart is pending.

From the fourth ``clk`` edge after ``burst_start`` is first sampled high, the TDC
ports may be held until the restart has reached the partitions, and from the
eighth edge no TDC port accepts a word until then. Words accepted before the
fourth edge belong to the old numbering. A word on offer from the fourth edge is
taken after the restart, in the new numbering, so a board must offer no word of
its old numbering from that edge and no word of its new frame 0 before it.


Registers
=========

The AXI4-Lite slave runs on ``reg_clk`` with 32-bit data and 12-bit byte
addresses. Address bits 1:0 are ignored. One write and one read can be in
progress at a time. The write address and write data can arrive in either order
or together, and the write response follows once both have been taken.
``axil_bresp`` is always OKAY. ``axil_rresp`` is OKAY, or SLVERR with data 0 for
a read at 0x014 or above during a core reset. Byte lanes whose ``axil_wstrb`` bit is 0
keep their value. With ``axil_rready`` high, a read completes within 16
``reg_clk`` cycles of its address being taken.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4C304301
     - Constant
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - Bit 0 duplicate filter enable. Bit 1 counter clear (writing 1 clears,
       reads 0).
   * - 0x008
     - TIMEOUT
     - RW
     - 0x00000800
     - Bits 15:0 timeout in 40 MHz ticks
   * - 0x00C
     - DUP_CFG
     - RW
     - 0x00000402
     - Bits 3:0 fine window W, bits 11:8 overlap channels K (0 turns the filter
       off)
   * - 0x010
     - STATUS
     - RO
     -
     - Bits 4:0 B, bits 12:8 the top's D, bit 16 running, bit 17 core domain in
       reset
   * - 0x014
     - FRAMES_CLOSED
     - RO
     - 0
     - Frames closed, 32-bit wrapping
   * - 0x018
     - FRAMES_TIMEOUT
     - RO
     - 0
     - Frames closed by deadline, including those that a burst start closes
       with a board missing, 32-bit wrapping
   * - 0x01C
     - DUP_DROPPED
     - RO
     - 0
     - Primitives dropped as duplicates, 32-bit wrapping
   * - 0x080 + 4b
     - MISSED[b]
     - RO
     - 0
     - Frames closed without board b's end marker, 16-bit saturating
   * - 0x100 + 0x40b
     - STORED[b]
     - RO
     - 0
     - Primitives of board b written to its SRAM, 32-bit wrapping
   * - 0x104 + 0x40b
     - LATE[b]
     - RO
     - 0
     - Words of board b dropped as late, markers included, 16-bit saturating
   * - 0x108 + 0x40b
     - HELD[b]
     - RO
     - 0
     - Cycles with ``tdc_valid[b]`` high and ``tdc_ready[b]`` low, 32-bit
       wrapping
   * - 0x10C + 0x40b
     - PARITY[b]
     - RO
     - 0
     - Words of board b dropped for bad parity, markers included, 16-bit
       saturating. ECO design only; the frozen design reads 0.
   * - 0x110 + 0x40b to 0x13C + 0x40b
     -
     - RO
     - 0
     - Reserved, read 0

Here b is the board, 0 to 15. All other addresses read 0 with OKAY, and a write
to a read-only or unmapped address is ignored with OKAY. Unused register bits
read 0.

STATUS is served in the register domain from a copy of B, D and running that is
taken from the core domain every ``reg_clk`` cycle. The copy lags the core domain
by up to three ``reg_clk`` cycles. While the core domain is in reset the copy
reads 0 and bit 17 reads 1, and the read ends with OKAY. Reads at 0x014 and above
are served from the ``clk`` domain over the ``csr_`` bridge, and a read there
that finds the core domain in reset ends with SLVERR and data 0. A read whose
address is taken within one ``reg_clk`` cycle after the core domain enters reset
or from one ``reg_clk`` cycle before the partitions leave it to three after, or
that is in flight at the entry and ends within four ``reg_clk`` cycles of it, may
end with OKAY or SLVERR.

Writing 1 to CTRL bit 1 clears FRAMES_CLOSED, FRAMES_TIMEOUT, DUP_DROPPED and
all MISSED, STORED, LATE, HELD and PARITY counters. A count in the same cycle as the
clear is lost. A read taken after the write response of the clear returns a
count that started at the clear.

A new CTRL, TIMEOUT or DUP_CFG value is used in the ``clk`` domain from the
first ``clk`` edge after the one at which ``axil_bvalid`` rises. A read taken
after the cycle that takes a write returns the written value. The deadline compare uses the current TIMEOUT,
so a change applies at once to the oldest open frame.


Resets
======

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Either can be asserted alone, and the order of release is free.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Logic reset
     - The datapath and the core logic of both levels, including all counters
     - The AXI4-Lite slave and CTRL, TIMEOUT and DUP_CFG
   * - Frames in flight
     - Lost
     - Kept
   * - TDC ports
     - ``tdc_ready`` low
     - Unaffected
   * - Link port
     - ``link_valid`` low. A word on the link is withdrawn, and the stream
       starts again with a header after the reset.
     - Unaffected
   * - AXI4-Lite
     - Keeps working. CTRL, TIMEOUT and DUP_CFG keep their values. STATUS
       reads bit 17 set. Reads at 0x014 and above end with SLVERR and data 0.
     - No channel ready, ``axil_bvalid`` and ``axil_rvalid`` low. A transaction
       in progress is abandoned.
   * - Datapath settings
     - Unchanged
     - The reset values (filter on, W = 2, K = 4, TIMEOUT 2,048) while the
       datapath keeps running
   * - After release
     - Not running, B = D = 0, frames close only when complete until the next
       burst start
     - AXI4-Lite ready for the next transaction

Because ``l0c_reset_sync`` samples the raw reset, the core domain enters reset
at the third ``clk`` edge that samples ``rst_n`` low and leaves it at the third
edge that samples it high. The partitions follow two edges later, one register
stage in the top and one at each partition's north edge. For the SLVERR
rule the core domain counts as in reset until the partitions have left reset,
and a read that is in flight when the core domain enters reset also ends with
SLVERR. A read does not wait for an answer that a reset has cancelled. The
register domain enters and leaves reset at the third ``reg_clk`` edge that
samples ``reg_rst_n`` low or high.

A port takes no transfer while the logic that serves it is in reset. A word
offered in the first cycle after ``rst_n`` rises waits with ``tdc_valid`` high
and is accepted when ``tdc_ready`` rises, within eight ``clk`` cycles. An
AXI4-Lite access started in the first cycle after ``reg_rst_n`` rises is taken
within five ``reg_clk`` cycles.


Test mode
=========

While ``test_mode`` is 1 the enables of every SRAM are held low, so that scan
shift and capture cannot write them. No memory is written or read, and each
keeps on its outputs the word it last read. The logic around the memories runs
on, so data that passes through a memory in test mode is lost or replaced.

The packet buffer keeps the even words of the link stream in one memory and the
odd words in the other, and reads them in turn. In test mode it still sends one
word on the link for every word that it takes, with the usual handshake. A word
that it reads from a memory leaves as a copy of the word two places before it on
the link, and a word that passes the empty buffer without being stored leaves
unchanged. The words that had already been read before ``test_mode`` rose leave
as they were, at most six of them: the word on the link, the word in the output
register, and for each memory the word in its output register and the word on
its outputs.

For example, a packet of 18 words waits on the link with ``link_ready`` low.
``test_mode`` rises and then ``link_ready``. Words 0 to 5 leave as sent, and each
later word repeats the word two places before it, so the trailer is replaced by
a copy of word 15.


Partition interfaces
====================

The partition registers the ``close_`` and ``csr_`` inputs at its north edge,
and the times below count from that capture edge.

``drain_``
  A valid/ready stream of tokens from the partition's register slice, one a
  cycle at most. For each closed frame, in close order, it carries the frame's
  primitives of the four boards in key order, equal keys in board order, and
  then one end token with ``drain_last`` high and ``drain_data`` zero. An empty
  frame is an end token alone. ``drain_data`` holds board in partition (28:27),
  channel (26:20), edge flag (19), coarse time bits 7:0 (18:11), fine time
  (10:7) and width (6:0). The top adds the partition number above bit 28 to make
  the 4-bit board. When the frame closes at capture edge 4 and the drain is
  idle, its first token is on the port after edge 9, whatever ``drain_ready``
  is. The partition never holds a token back after that: in cycle k,
  ``drain_valid`` is high whenever a token of a frame whose close was captured
  at edge k - 6 or earlier has not yet been taken. Each stage between the page
  SRAMs and the port takes a token into its empty output register without
  waiting for the stage after it, so the tokens gather behind a low
  ``drain_ready`` and leave one a cycle, with no gap, once it is high.

``mark_``
  ``mark_valid[b]`` is high for one cycle when board b's end marker is accepted,
  and ``mark_frame[5b+4:5b]`` then gives its frame number. For a marker accepted
  at its port at edge 0 and not held, the report is on the port after edge 1. A
  late end marker is not reported. Several boards can report in the same cycle,
  and ``mark_frame`` bits of a board with ``mark_valid`` low have no meaning.

``close_``
  ``close_valid`` is high for one cycle with ``close_frame`` = B to close that
  frame. The top closes frames in order, at most one a cycle. From the cycle
  after the capture edge the partition counts the frame as closed, adds 1 to
  each lag and may start to drain it. A word of that frame checked in that cycle
  or later is late, and one checked earlier is stored and drained with the
  frame. ``close_restart`` is high for one cycle, never together with
  ``close_valid``, and from the cycle after its capture each board has board
  frame 0 and lag 0 and is not lost, and each page manager has D = 0 and all
  slots and pages free. Counters keep their values. Words still waiting at a
  port at the restart are dropped as late. ``close_hold`` is a level.
  ``tdc_ready`` is low from the edge after the one that captures ``close_hold``
  high until the edge after the one that captures it low. The top keeps
  ``close_hold`` high in the cycle of ``close_restart`` and lowers it in the
  next cycle.

``csr_``
  A read is ``csr_rd_valid`` high for one cycle with
  ``csr_rd_addr`` = {board[1:0], r[3:0]}, where r is the register within the
  board as in the register map (0 STORED, 1 LATE, 2 HELD, 3 PARITY in the ECO
  design and 0 in the frozen one, 4 to 15 read 0). For a
  read in cycle k, ``csr_rd_ack`` is high in cycle k + 3, exactly, with the
  value on ``csr_rd_data``. Reads can follow each other in consecutive cycles.
  ``csr_rd_data`` has no meaning outside the acknowledge cycle. ``csr_clear``
  high for one cycle clears the counters of the partition (twelve, sixteen in
  the ECO design) at the edge after its capture.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An AXI4-Lite read and write of one register taken in the same cycle
     - The read returns the value from before the write.
   * - A counter clear and a count in the same cycle
     - The clear wins and the counter reads 0 after.
   * - A counter clear and a counter read in the same cycle at the ``csr_`` port
     - The read returns the value from before the clear.
   * - A counter read and a count in the same cycle
     - Free. The read returns the value before or after the count.
   * - A counter read taken by AXI4-Lite in the cycle of the clear's write
     - Free. After the clear's write response the order is fixed as given under
       Registers.
   * - A counter read in flight when a clear is written
     - Free.
   * - Primitives of two boards with equal keys
     - The lower board goes first, in the partition and at the top. Primitives
       of one board with equal keys keep their stored order.
   * - An end marker and the deadline of its frame
     - The frame closes once. It closes as complete if the marker's report
       reaches the frame-close controller's input register no later than the
       close decision, and otherwise by deadline with the board marked missing.
       The mask, MISSED and FRAMES_TIMEOUT agree with the outcome. A report for
       a frame already closed is ignored, and the board's next frame is stored
       as usual. A deadline close is decided at the third ``clk`` edge after the
       one that samples the ``tick40`` pulse that takes T to the deadline, so an
       end marker that its port takes, and does not hold, at or before that edge
       counts.
   * - A word and the close of its frame
     - A word of frame n accepted before the close can start (before the tick40
       pulse that takes T to the deadline, or before the acceptance of the last
       end marker) is handled by the normal rules. A word accepted after the
       header of frame n has appeared on the link is late. Between the two the
       order is free, and the word is either in frame n's packet and counted in
       STORED, or dropped and counted in LATE, not both, and it is not lost. At
       the partition the order is fixed as given under ``close_``.
   * - Two frames ready to close
     - At most one closes a cycle, the older first.
   * - A write and a read of one packet-buffer bank in the same cycle
     - The write goes first and the read waits a cycle. No word is lost or
       reordered.
   * - A write and a read of one page SRAM
     - They do not meet on one address, because a page is written only while its
       frame is open and read only after the frame has closed, and it returns to
       the free list only after it has been read.
   * - A bad word whose frame is late (ECO design)
     - It counts in PARITY only.
   * - A bad word and a burst start (ECO design)
     - The word is dropped and counted in PARITY. A burst start clears no
       counter.
   * - A burst start and a burst end in the same cycle
     - The start is taken and the end is ignored.
   * - A burst start and the close of the oldest frame
     - A close decided at or before the edge that first samples ``burst_start``
       high is made, and the frame is sent. With B = D at the next edge, no
       later close is made and the frame is discarded with the open frames.
       Otherwise the flush closes it and it is sent.
   * - End-marker reports of several boards in the same cycle
     - All are recorded.
