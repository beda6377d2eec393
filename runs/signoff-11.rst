signoff-11: make signoff of release 1.2 from a clean checkout
=============================================================

``make signoff FLOW_THREADS=8`` was started at 00:25 UTC on a fresh clone of commit 0377f74
(release 1.2, tag ``v1.2``), with an empty build folder and an empty ``HOME``, and ran
uninterrupted to its end at 01:35 UTC (1 h 10 min), with exit status 0. It rebuilt both designs
from synthesis to GDS, signed off all four levels with the record check against
``runs/signoff.csv``, ran every own check and built the hand-off views of both designs::

   SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS l0c_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l0c_top_eco: 32 passed; not applicable: rebuilt, faults
   ok    VDD drop 0.614% (l0c_quad 0.063% + l0c_top 0.551%), at most 3.0%
   ok    VDD drop 0.634% (l0c_quad_eco 0.063% + l0c_top_eco 0.571%), at most 3.0%
   ok    changed instances 713, 4.32% of the partition, under 5%
         func slow worst setup: 0.240 ns, u_framer.crc[1]$_DFF_P_/Q -> u_framer.out_data[29]$_DFFE_PP_/D

Release 1.2 carries the repaired top RTL (commit d2e3e70) and its rules bench, which both tops'
sign-off runs beside the locked main bench. The ECO partition's goal now bounds the changed
instances by the frozen partition as laid out: ``eco_changed_over_share`` is 20 times the
changed instances less the frozen partition's placed cells, at most -1, and reads -2233 (713
changed of 16,493). The partitions' figures equal those of ``signoff-10``, so their layouts are
rebuilt exactly. The tops' figures equal those that the ``--record`` runs of ``route-05`` wrote.

Release 1.1 and release 1.2
---------------------------

Release 1.1's figures are those of its release run ``signoff-10`` (commit 7c82077), release
1.2's those of this run. Power is sign-off's figure on the workload run at the typical corner;
the top's includes its four partitions and the SRAMs.

=================================  =====================  =====================
Figure                             Release 1.1            Release 1.2
=================================  =====================  =====================
Placed cells, partition            16,493                 16,493
Placed cells, top                  15,705                 15,659
Placed cells, core                 81,677                 81,631
Cell area, top                     279,579 um2            278,068 um2
Synthesized cells, top             12,487                 12,543
Power, top (whole core)            106.15 mW              106.11 mW
Power, ECO top (whole core)        108.80 mW              108.77 mW
Setup, partition and top           +1.675, +0.387 ns      +1.675, +0.240 ns
Hold, partition and top            +0.059, +0.103 ns      +0.059, +0.071 ns
Setup, ECO partition and top       +0.858, +0.321 ns      +0.858, +0.240 ns
Hold, ECO partition and top        +0.066, +0.103 ns      +0.066, +0.071 ns
Flat setup and hold, frozen        +0.388, +0.059 ns      +0.240, +0.059 ns
Flat setup and hold, ECO           +0.378, +0.066 ns      +0.240, +0.066 ns
Flat skew, frozen and ECO          144, 143 ps            193, 191 ps
Scan shift, setup and hold         +2.667, +0.074 ns      +2.669, +0.071 ns
Summed static drop, VDD            0.61%                  0.61%
ECO changed instances              713, 4.32%             713, 4.32%
Mutants caught, top                28 of 30, 19 of 20     28 of 30, 19 of 20
Coverage, top, lines               99.3%                  99.3%
=================================  =====================  =====================

The top's setup slack, frozen and ECO, is held by the framer's CRC path as the new layout placed
it (run ``route-05``). The top's hold slack is the shift-mode path from ``scan_in[0]`` at the
fast corner. The top's ``clk`` insertion delay at the slow corner rose from 1.915 to 2.010 ns
and that of ``reg_clk`` from 1.596 to 1.802 ns, which the integration notes give. The same three
mutants survive at the top as in release 1.1.

What this run does not cover
----------------------------

* Sign-off leaves the kit's extra DRC rules out of a design of over 10,000 cells, and this run
  did not ask for them at the top. They were not run on release 1.2's top.
* ``make repair-sources`` is not part of the run. It still compares the placed counts with
  release 1.0's and fails on both levels (run ``route-05``).
