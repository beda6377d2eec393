========================
Brienz-L0C design review
========================

Findings R1 to R8 come from the first review of the plan and S1 to S5 from a
second one. The fixes are part of the specification. Run names are those of the
specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one primitive in a link word, each frame spent two more link cycles
       on its header and trailer. Over ten frames of 256 primitives the output
       then falls to about 993 primitives per 1,000 cycles, short of one a
       cycle.
     - high
     - Each link word carries two 31-bit primitives and the header carries the
       frame number, so the header and trailer fit into link cycles that pair
       words do not use.
     - workload: ``primitives_per_kcycle`` 999 (signoff-02, bench)
   * - R2
     - Open frames and closed frames still draining shared the same slots. At
       F = 8, with board 0 seven frames late and the others waiting at frame
       8, frames 0 to 6 close and the other boards go on to store 8 to 14 while
       0 to 6 are still draining, which is 15 frames in 8 slots. Also, a 300 us
       link stall lets the timeout close some 47 frames, and frame numbers
       repeat modulo 32.
     - high
     - A second pointer D for draining, F + 1 slots per page manager, storage
       only inside both windows, no close while the window is full, and the
       effective time halted while the window is full or the link stalls.
     - skew (one board seven frames late, the others F - 1 ahead) and
       backpressure (link stalled for more than 32 frame periods), both pass
       (bench of e60f883)
   * - R3
     - Board 5 falls silent after frame 3 and frames 4 to 20 close by timeout.
       When it sends frame 4 again, a 5-bit compare first holds the word and
       then files it 32 frames later. A packet then carries hits 204.8 us too
       old and the board stays misaligned.
     - high
     - Each input checker tracks its board frame and a signed lag. A word behind
       B is late. A board 16 or more frames behind stays dropped until the next
       restart and is not filed into a later frame.
     - silent, passes (bench of e60f883)
   * - R4
     - A frame of 16 primitives takes 1.43 pages on average. At F = 12 a board
       eleven frames ahead therefore wants about 17 pages out of 16 and runs out
       with probability 0.66.
     - medium
     - No design change. The specification promises no loss for a skew of up to
       F - 1 frames, keeps ready low while pages are short, and notes that above
       F = 9 the page pool sets the skew.
     - skew (a board F frames of 16 primitives on average ahead, held by the
       page pool, HELD read), passes (bench of e60f883)
   * - R5
     - A board that sends 300 primitives in one frame uses up its pages and is
       held before its end marker. Only the deadline can then close that frame.
     - medium
     - No design change. The specification states that the frame closes by
       deadline and that the rest of that board's words for it are counted and
       dropped as late.
     - timeout (a board with more than 256 primitives in a frame), passes
       (bench of e60f883)
   * - R6
     - The latency table gave both partition merge levels an edge each but only
       one edge to the two top merge levels. The first primitive could then
       reach the link at edge 19 to 21 instead of 18.
     - medium
     - The table now has two edges for the top merge, a two-stage framer that
       pairs primitives, and a packet buffer with a bypass while empty. The
       first primitive word leaves at edge 18, four edges inside the limit.
     - latency: ``close_latency_cycles`` 18 (signoff-02, bench)
   * - R7
     - With 20 um2 a cell, the core at 52% is 3,126 um wide, while the row of
       four partitions of 760 um and three 20 um channels needs 3,100 um. With
       4% less cell area the row no longer fits, and the TDC port buffers had
       nowhere to go.
     - medium
     - Channels cut to 10 um, corridors sized at 29 um with 24 um as the floor,
       top rows under the partition row for the port buffers, utilization taken
       over the core without the keep-out, and a break-even cell area (1.41 mm2,
       1.33 mm2 with 24 um corridors) checked before the outline is set.
     - Outline check at the first synthesis (synth-01) and on the routed top
       (checks-01: 51.9%, row of partitions fits), corridor congestion at global
       routing (route-01: busiest corridor 71 routes on 124 tracks, no overflow)
   * - R8
     - The supply pins of the packet-buffer SRAMs are vertical Metal4 bands.
       TopMetal1 straps run alongside them instead of across, a TopMetal2 mesh
       would need a tall via stack to reach them, and the top's rows had no
       rails at all.
     - medium
     - Metal5 straps over both SRAMs across their VDD and VDDARRAY bands, Metal1
       rails in the top's rows, and the core's supply pins on the ends of its
       TopMetal2 and TopMetal1 straps. There is no ring because the partition
       row leaves no space for one.
     - Grid and macros checks of the top's sign-off run (grid and drop passed
       alone in route-02)
   * - S1
     - Frame n lacks only board 5. The board's end marker enters its port at
       edge 0, one edge before the timeout expires, but its report arrives at
       the controller only at edge 2, and n closes with board 5 missing. Under
       the plan's missed-frame count the board now owes one frame. Its next
       frame is dropped as late, times out in turn and keeps the debt alive, and
       the loop only ends with the next burst.
     - high
     - The count is replaced by the board frame and lag. The close lifts the lag
       to 1, and the board's next open marker returns it to 0, so frame n is the
       only one affected.
     - timeout (an end marker meeting the deadline, the next frame stored),
       passes (bench of e60f883)
   * - S2
     - With F = 8 and a dead board, a timer that starts when a frame becomes the
       oldest closes a frame each 44.8 us while new ones come each 6.4 us, and
       the live boards end up held nearly all the time. A timer that starts at
       each frame's nominal end fails after a 200 us link stall instead, since
       frame 9 can then close before the boards have sent it.
     - high
     - Each frame gets a deadline at (s + 1) * 256 + TIMEOUT on the effective
       time, and the effective time halts while the window is full or the link
       stalls.
     - silent (dead board) and backpressure, both pass (bench of e60f883)
   * - S3
     - At the core, ``tdc_ready`` must be at its port 4.3 ns after the ``clk``
       edge. A partition budget of 3.3 ns lets ready leave up to 4.0 ns after
       the edge at the partition's clock pin, and with 0.3 ns of top wiring
       nothing is left for the clock trunk, which reaches ``u_quad3`` some
       2.3 mm from the west edge. A trunk of 0.8 ns puts all sixteen ready
       outputs 0.8 ns late.
     - medium
     - The partition's budget on ``tdc_ready`` grows by the trunk delay to
       4.1 ns, and ready is driven straight from a flop.
     - Flat timing across both levels: +0.458 ns setup across the partition
       edge at the slow corner (checks-01)
   * - S4
     - Under traffic, ``reg_rst_n`` alone falls just ahead of a ``clk`` edge. An
       asynchronous clear in the register domain then changes the timeout value
       seen by the frame-close controller on a path that static timing does not
       cover, which may capture a mixed value or go metastable. ``rst_n`` alone
       can hit the register domain the same way through the counter bridge and
       leave a read hanging.
     - high
     - ``l0c_reset_sync`` takes the raw reset through three flops on their data
       inputs, without an asynchronous clear, so reset asserts and releases on a
       clock edge and changes between domains travel on timed paths. A
       core-domain read in a core reset ends with SLVERR.
     - resets (passes, bench of e60f883), and the crossing and timing checks,
       which passed at the partition (signoff-02)
   * - S5
     - If ``reg_clk`` reaches the core 0.2 ns after ``clk``, a path from ``clk``
       to ``reg_clk`` that hold repair left with no slack keeps only 50 ps of
       margin and misses hold by 0.15 ns on silicon. Neither core sign-off nor
       chip timing against the core's Liberty view can see this.
     - high
     - The integration notes limit the skew between the two clock ports to
       100 ps, and the top's constraints widen the uncertainty of the paths
       between ``clk`` and ``reg_clk``, both ways, by that amount.
     - Timing of the top in its sign-off run with those constraints; flat
       timing met hold at +0.073 ns (checks-01)

The first review also examined the sorting and frame order through both merge
levels, how the page SRAMs keep their two ports apart, the page SRAM's 5.3 ns
read at the slow corner with capture registers beside its pins, the interleaved
banks of the packet buffer, the 7.5 ns timing window from ``reg_clk`` to
``clk``, the port budgets (where the second review later found S3), SRAM hold
(0.9 to 1.0 ns at the slow corner and 0.35 to 0.4 ns at the fast one, one or two
delay cells a pin), the static drop against its 1.0% and 2.0% shares, and the
size of the parity change (600 to 700 changed instances against the 800 allowed,
a narrow margin). It reported no further fault.
