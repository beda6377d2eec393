signoff-13: make signoff of release 1.4 from a clean checkout
=============================================================

``make signoff FLOW_THREADS=8`` was started at 03:24 UTC on a fresh clone of commit 0fcb671
(release 1.4, tag ``v1.4``), with an empty build folder and an empty ``HOME``, and ran
uninterrupted to its end at 07:14 UTC (3 h 50 min), with exit status 0. It rebuilt both designs
from synthesis to GDS, signed off all four levels with the record check against
``runs/signoff.csv``, ran every own check, the latch-up check of both tops among them, and built
the hand-off views of both designs. A CI run (``.ci/run`` on a clean clone, empty ``HOME``)
shared the machine for its first 15 minutes::

   SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS l0c_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS l0c_top_eco: 32 passed; not applicable: rebuilt, faults
   ok    VDD drop 0.614% (l0c_quad 0.063% + l0c_top 0.551%), at most 3.0%
   extra DRC: l0c_top: 2 rules, 0 markers, 0.51 h, peak 4.8 GB, 8 threads, 200 um tiles with 20 um borders, markers merged across tile lines
   ok    VDD drop 0.634% (l0c_quad_eco 0.063% + l0c_top_eco 0.571%), at most 3.0%
   extra DRC: l0c_top: 2 rules, 0 markers, 0.51 h, peak 4.9 GB, 8 threads, 200 um tiles with 20 um borders, markers merged across tile lines
   ok    changed instances 713, 4.32% of the partition, under 5%
         func slow worst setup: 0.240 ns, u_framer.crc[1]$_DFF_P_/Q -> u_framer.out_data[29]$_DFFE_PP_/D

Release 1.4 changes no RTL, constraint or layout setting of release 1.3. It adds the rules
bench's run restart_waiting (run ``bench-03``), which sign-off ran in the coverage and mutant
checks of both tops, where it passed in 570 cycles. Every figure in the four sign-off reports
equals release 1.2's in ``runs/signoff.csv`` up to that file's rounding (64 figures compared):
setup +1.675, +0.240, +0.858 and +0.240 ns, hold +0.059, +0.071, +0.066 and +0.071 ns, 12,543
synthesized top cells, 278,068 um2 of top cells, 106.11 and 108.77 mW, and coverage of 100% and
99.3%. The mutant checks caught 28 of 30 and 19 of 20 at every level by the main benches alone,
with the survivors that the specification lists (top 15, 17 and 99, partition 103).

The run took 3 h 50 min against 1 h 40 min for release 1.3 (run ``signoff-12``). Each latch-up
check took 0.51 h against 0.21 h and 0.23 h there, with the same rules, tiles and threads and
the same markers. The cause was not looked into.

What this run does not cover
----------------------------

* Sign-off leaves the kit's extra DRC rules out of a design of over 10,000 cells, and this run
  did not ask for them at the top. The latch-up rules are judged on the tops by the own check
  only; sign-off's run of the extra rules on the frozen top is in run ``drcx-08``, and the ECO
  top has not had it since release 1.1.
* ``make repair-sources`` and the checks' bad cases (``make own-checks-fail``) are not part of
  ``make signoff``. Both were run after it on the same checkout and build, from 07:21 UTC, and
  passed (exit 0): every bad case failed its check as it must, the latch-up cases among them,
  and ``make repair-sources`` accounted for all 81,631 placed cells against release 1.2's
  counts.
