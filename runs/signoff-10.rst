signoff-10: make signoff of release 1.1 from a clean checkout
=============================================================

``make signoff FLOW_THREADS=8`` was started at 11:00 UTC on a fresh clone of commit 7c82077
(release 1.1, tag ``v1.1``), with an empty build folder and an empty ``HOME``, and ran
uninterrupted to its end at 13:31 UTC (2 h 31 min), with exit status 0. It rebuilt both designs
from synthesis to GDS, signed off all four levels with the record check against
``runs/signoff.csv``, ran every own check and built the hand-off views of both designs::

   SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS l0c_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l0c_top_eco: 32 passed; not applicable: rebuilt, faults
   ok    VDD drop 0.614% (l0c_quad 0.063% + l0c_top 0.551%), at most 3.0%
   ok    VDD drop 0.634% (l0c_quad_eco 0.063% + l0c_top_eco 0.571%), at most 3.0%
   ok    changed instances 713, 4.32% of the partition, under 5%

Every figure equals that of ``signoff-09``, so the layouts are rebuilt exactly from the
committed files. The largest single process of the run held 6.4 GB. The DRC of release 1.0's
top with the kit's extra rules (run ``drcx-03``) started at 12:45, after this run's last
top-level sign-off had ended, and ran beside its own checks and hand-off.

Release 1.0 and release 1.1
---------------------------

Release 1.0's figures are those of its release run ``signoff-07`` (commit 9b6248a), release
1.1's those of this run. Power is sign-off's figure on the workload run at the typical corner;
the top's includes its four partitions and the SRAMs.

=================================  =====================  =====================
Figure                             Release 1.0            Release 1.1
=================================  =====================  =====================
Placed cells, partition            17,518                 16,493
Placed cells, top                  16,585                 15,705
Placed cells, core                 86,657                 81,677
Cell area, partition               313,104 um2            304,028 um2
Cell area, top                     285,942 um2            279,579 um2
Synthesized cells, top             12,472                 12,487
Power, partition                   20.51 mW               20.39 mW
Power, top (whole core)            106.86 mW              106.15 mW
Power, ECO partition               21.10 mW               21.10 mW
Power, ECO top (whole core)        109.22 mW              108.80 mW
Setup, partition and top           +1.293, +0.598 ns      +1.675, +0.387 ns
Hold, partition and top            +0.062, +0.062 ns      +0.059, +0.103 ns
Setup, ECO partition and top       +0.837, +0.208 ns      +0.858, +0.321 ns
Hold, ECO partition and top        +0.051, +0.062 ns      +0.066, +0.103 ns
Flat setup and hold, frozen        +0.598, +0.062 ns      +0.388, +0.059 ns
Flat setup and hold, ECO           +0.319, +0.062 ns      +0.378, +0.066 ns
Summed static drop, VDD            0.63%                  0.61%
ECO changed instances              592, 3.38%             713, 4.32%
=================================  =====================  =====================

The two trades, the top's setup and the partition's hold, are given with their reasons in run
``area-02``.

What this run does not cover
----------------------------

* Sign-off leaves the kit's extra DRC rules out of a design of over 10,000 cells, and this run
  did not ask for them at the top. They have not run to completion on release 1.1's top or on
  the ECO top (runs ``drcx-01`` to ``drcx-03`` on release 1.0's top).
