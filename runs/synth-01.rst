synth-01: first synthesis and the choice of OPEN_FRAMES
=======================================================

Both levels were synthesized at the slow corner with the functional constraints
(``make synth``), the partition flat and the top with the four partitions as black boxes
timed by the partition's slow view from its first placement. The inputs are the RTL and
constraints of the commit that adds this record, with ``OPEN_FRAMES`` at its default of 8.

Counts
------

Cells are standard cells. Buffers are counted apart because placement removes and rebuilds
most of them.

==========  ======  ================  ===============  ====================  ==========  ========
Level       Cells   Without buffers   Registers        Cell area (um2)       SRAMs       WNS (ns)
==========  ======  ================  ===============  ====================  ==========  ========
l0c_quad    12,157  11,621            2,580            212,031               4           -0.176
l0c_top     11,296  10,628            2,147            192,530               2           -1.585
==========  ======  ================  ===============  ====================  ==========  ========

The partition's four two-port SRAMs take 385,067 um2 and the top's two single-port SRAMs
186,361 um2.

Sizing
------

``OPEN_FRAMES`` was then set from 4 to 12 in a synthesis of each level (``-parameter`` on the
top module of the run only). The targets are the nearest count to 16,000 cells a partition
and to 12,000 at the top.

====  ===============  =================  ===============  =================
F     l0c_quad cells   l0c_quad (um2)     l0c_top cells    l0c_top (um2)
====  ===============  =================  ===============  =================
4     10,572           185,112            10,641           181,080
6     11,415           198,957            10,967           186,437
8     12,157           212,031            11,296           192,530
10    13,082           226,332            11,654           198,623
12    13,894           238,913            11,821           202,711
====  ===============  =================  ===============  =================

Both levels come nearest their targets at F = 12, the top of the range, which is therefore
the setting. The partition stays 2,100 cells under its estimate even there. At F = 12 the
standard cells of the core total 4 x 238,913 + 202,711 = 1.158 mm2 before scan, the clock
tree and repair. That is 0.26 mm2 under the plan's break-even of 1.42 mm2 (1.35 mm2 with
24 um corridors), and the growth from scan and layout has to make up most of it, so the row
of partitions must be checked against the outline before the outline is fixed.

Worst paths
-----------

The ten worst endpoints of each level at F = 8, from ``paths.txt`` (ideal clocks, wires by
fan-out, no repair):

::

  l0c_quad                                       l0c_top
  g_board[1].u_input_check.lag[7]       -0.176   u_frame_close.frames_closed[31]   -1.585
  g_board[1].u_input_check.lag[6]        0.086   u_dup_filter.dropped[31]          -1.446
  g_board[3].u_input_check.head_data[22] 0.235   u_frame_close.frames_closed[30]   -1.442
  g_board[3].u_input_check.head_data[24] 0.235   u_frame_close.frames_timeout[31]  -1.423
  g_board[1].u_page_manager.free_mask[1] 0.247   u_dup_filter.dropped[30]          -1.317
  g_board[2].u_input_check.lag[7]        0.260   u_frame_close.frames_timeout[30]  -1.260
  g_board[3].u_input_check.head_data[19] 0.271   u_dup_filter.dropped[29]          -1.100
  g_board[1].u_page_manager.free_mask[5] 0.279   u_frame_close.frames_closed[29]   -1.086
  g_board[0].u_input_check.lag[7]        0.344   u_frame_close.frames_closed[28]   -1.034
  g_board[1].u_page_manager.free_mask[13] 0.347  u_frame_close.frames_timeout[29]  -0.927

In the partition the worst paths start at the input checker's registered word
(``head_data``) and end in its lag register and in the page manager's free mask. At F = 12
the lag path reaches -0.571 ns and the page manager's ``spare_page`` -0.281 ns. The synthesis tool's own
layout estimate calls the clock met at both settings (0.09 ns to spare at F = 8,
0.05 ns at F = 12).

At the top every one of the ten is a 32-bit event counter (``frames_closed`` and
``frames_timeout`` in ``u_frame_close``, ``dropped`` in ``u_dup_filter``), which synthesis
built as a ripple carry 31 gates deep. The layout estimate calls them met (0.13 ns to spare).
The placed design decides which of the two figures holds, and a counter split into two
registered halves would end the question at little cost.

Not done
--------

No hold timing is given, since synthesis does not time it. The sizing sweep overrode the
parameter in synthesis only. The RTL defaults still read 8 and are for the RTL owners to
change.
