signoff-12: make signoff of release 1.3 from a clean checkout
=============================================================

``make signoff FLOW_THREADS=8`` was started at 04:19 UTC on a fresh clone of commit 0c3271d
(release 1.3, tag ``v1.3``), with an empty build folder and an empty ``HOME``, and ran
uninterrupted to its end at 06:00 UTC (1 h 40 min), with exit status 0. It rebuilt both designs
from synthesis to GDS, signed off all four levels with the record check against
``runs/signoff.csv``, ran every own check, the latch-up check of both tops among them, and built
the hand-off views of both designs. Sign-off's run of the extra rules on the frozen top (run
``drcx-08``) ran on the same machine throughout, on four to six cores::

   SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS l0c_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l0c_top_eco: 32 passed; not applicable: rebuilt, faults
   ok    VDD drop 0.614% (l0c_quad 0.063% + l0c_top 0.551%), at most 3.0%
   extra DRC: l0c_top: 2 rules, 0 markers, 0.21 h, peak 4.8 GB, 8 threads, 200 um tiles with 20 um borders, markers merged across tile lines
   ok    VDD drop 0.634% (l0c_quad_eco 0.063% + l0c_top_eco 0.571%), at most 3.0%
   extra DRC: l0c_top: 2 rules, 0 markers, 0.23 h, peak 4.8 GB, 8 threads, 200 um tiles with 20 um borders, markers merged across tile lines
   ok    changed instances 713, 4.32% of the partition, under 5%
         func slow worst setup: 0.240 ns, u_framer.crc[1]$_DFF_P_/Q -> u_framer.out_data[29]$_DFFE_PP_/D

Release 1.3 changes no RTL, constraint or layout setting of release 1.2. It corrects the
interface specification's window for counter reads at the end of a core reset (section
Registers), adds the latch-up check of both tops to the own checks (``make check-latchup`` and
``make check-latchup-eco``, run ``drcx-08``) and makes ``make repair-sources`` compare with
release 1.2's placed counts. Every figure that the four sign-off runs print equals release
1.2's in run ``signoff-11``: setup +1.675, +0.240, +0.858 and +0.240 ns, hold +0.059, +0.071,
+0.066 and +0.071 ns, 12,543 synthesized top cells, 278,068 um2 of top cells, 106.11 and
108.77 mW, and the ECO partition's -2233 on the changed-instance bar.

What this run does not cover
----------------------------

* Sign-off leaves the kit's extra DRC rules out of a design of over 10,000 cells, and this run
  did not ask for them at the top. The latch-up rules are judged on the tops by the own check
  only; sign-off's run of the extra rules is in run ``drcx-08``.
* ``make repair-sources`` and the checks' bad cases (``make own-checks-fail``) are not part of
  ``make signoff``. Both were run after it on the same checkout and build, from 06:01 UTC, and
  passed (exit 0): every bad case failed its check as it must, the latch-up cases among them,
  and ``make repair-sources`` accounted for all 81,631 placed cells against release 1.2's
  counts.
