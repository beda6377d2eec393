signoff-08: whole sign-off of the layouts of area-02
====================================================

Each level was signed off with ``signoff run signoff/NAME.toml --record`` in the build that
made the layouts of ``area-02`` (the flow of commit e1755ba), one whole run at a time. The ECO
was built again after its repair margin was raised (commit 8c85374) and signed off on that
layout. The runs wrote their figures into ``runs/signoff.csv``.

::

   SIGNOFF PASS l0c_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS l0c_quad_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1095 s
   PASS  frozen       5 of 5 items passed, 93 s

The partition's DRC ran the kit's main and extra rules. ``make check-eco-share`` on the two
reports::

   713 added, 0 removed, 0 resized, 0 moved, of 16493 placed cells
   ok    changed instances 713, 4.32% of the partition, under 5%

The first ECO layout on the new partition, with the script's repair margin of 0.05 ns as in
release 1.0, also passed (30 checks, 615 changed cells, 3.73%), but with +0.377 ns of setup
(``tdc_data[26]`` to ``g_board[0].u_input_check.ready_q``, through the port buffer and the
parity tree). The margin was raised to 0.8 ns and the ECO built again.

=================================  =====================  =====================
Figure                             signoff-07 (1.0)       signoff-08
=================================  =====================  =====================
Partition placed cells             17,518                 16,493
Partition cell area                313,104 um2            304,028 um2
Partition setup, slow              +1.293 ns              +1.675 ns
Partition hold, fast               +0.062 ns              +0.059 ns
Partition power                    20.51 mW               20.39 mW
Partition static drop, VDD         0.09%                  0.06%
ECO partition placed cells         18,110                 17,206
ECO partition setup, slow          +0.837 ns              +0.858 ns
ECO partition hold, fast           +0.051 ns              +0.066 ns
ECO partition power                21.10 mW               21.10 mW
ECO changed instances              592, 3.38%             713, 4.32%
Mutants, partition (own bench)     28 of 30               28 of 30
=================================  =====================  =====================

The partition's worst hold path is a register of an input checker into an SRAM's data input
(``head_data[17]`` to ``A_DIN[17]``), as before, 3 ps under release 1.0 (trade in run
``area-02``). Nothing was waived.
