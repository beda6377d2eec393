route-05: the top laid out again on the repaired RTL
=====================================================

Two faults of the top's RTL were mended at commit d2e3e70. A burst start with B = D restarted
at the edge after it had been seen and never raised ``close_hold``, so words taken from the
third edge after the start were checked in the new numbering. The frame-close controller now
raises the hold on every burst start and, with B = D, restarts three cycles later, once the hold
has reached the ports. The AXI4-Lite ready and valid flops and ``link_valid`` cleared only at
the edge after the one that enters reset, so the ports are now gated by the synchronized reset
too. The partition's RTL is unchanged, so both partitions keep their layouts of release 1.1.

``make FLOW_THREADS=8 gds-top gds-top-eco`` synthesized the top against the partition's view
and laid it out with the settings of release 1.1, then ran the ECO top stage on the new frozen
top with the ECO partition's views. The ECO stage changed no cell. The flow took 68 s for both
tops. Sign-off's logic, layout and timing groups then ran on both tops with ``--record``.

Figures
-------

Flow figures are from ``6_summary.txt``, with ``scan_en`` and ``test_mode`` left free. Sign-off
figures are from the ``--record`` runs, and the flat figures from ``make check-flat-timing``.

=================================  =====================  =====================
Figure                             Release 1.1            Repaired RTL
=================================  =====================  =====================
Synthesized cells, top             12,487                 12,543
Registers, top                     2,434                  2,436
Placed cells, top                  15,705                 15,659
Placed cells, core                 81,677                 81,631
Cell area, top                     279,579 um2            278,068 um2
Setup, top, flow                   +0.402 ns              +0.230 ns
Setup, top, sign-off               +0.387 ns              +0.240 ns
Setup, ECO top, sign-off           +0.321 ns              +0.240 ns
Hold, top and ECO top, sign-off    +0.103 ns              +0.071 ns
Flat setup and hold, frozen        +0.388, +0.059 ns      +0.240, +0.059 ns
Flat skew across the edge          144 ps                 193 ps
Power, top and ECO top             106.15, 108.80 mW      106.11, 108.77 mW
Router markers, antenna nets       0, 0                   0, 0
=================================  =====================  =====================

The worst setup path of both tops, and of the flat timing, runs from the framer's CRC
register to its output word (``u_framer.crc[1]`` to ``u_framer.out_data[29]``, +0.240 ns). It
does not pass the changed logic. The new layout placed the framer differently and lost
0.147 ns there against release 1.1, which still meets the period. The new port gates add one
AND gate after each handshake flop and are not among the worst paths. The global router ended
with an overflow of 410 tracks on 353 edges (3 horizontal and 8 vertical at most on one edge),
and the detailed router resolved it with no marker.

Cells by kind (``make cell-kinds``) moved within a few percent: 379 cells of synthesis were
remapped by repair (none in release 1.1), 110 hold delay cells against 196, 516 clock tree
cells against 533, and two more scan registers for the restart's three-cycle wait. ``make
repair-sources`` finds the top's 544 TDC nets with 548 repeaters, the 544 port buffers and
four buffers of the hold repair at global route, and no delay cell. The same command still
compares the placed counts with release 1.0's (17,518 and 16,585) and so ends with a failure
on both levels, as it did on release 1.1. The top's
scan stitch now gives chains 0 to 6 segments of 304 flops and chain 7 one of 298.

.. image:: route-05-l0c_top.png
   :width: 480

What this run did not cover
---------------------------

The sign-off runs named here left out the function, decks and project groups. The whole
sign-off of both designs is run ``signoff-11``.
