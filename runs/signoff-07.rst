signoff-07: make signoff of release 1.0 from a clean checkout
=============================================================

``make signoff FLOW_THREADS=8`` was started at 00:39 UTC on a fresh clone of commit de98b45 with
an empty build folder and an empty ``HOME``. It rebuilt both frozen levels from synthesis to
GDS and signed them off, with the record check against ``runs/signoff.csv``::

   SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure equals that of ``signoff-06`` (partition setup +1.2926 ns and hold +0.0617 ns, top
+0.5978 and +0.0624 ns, 20.5 mW and 106.9 mW), so the frozen layouts are rebuilt exactly from
the committed files.

The ECO partition's sign-off then failed at once on missing files (``there is no file
build/eco/l0c_quad.json``, and the same for its resynthesized netlist), because the target's
step for the ECO built only its layout and views, not the patched sources and their synthesis
that the ECO's configuration names. The ECO top failed with it. Commit a298205 makes the step
the whole ``make eco``. The first run was stopped during the own checks, the clone was moved to
a298205, which changes nothing that the flow reads, and the rest of the target's steps were run
in the same build: ``make eco``, the sign-off of ``l0c_quad_eco`` and ``l0c_top_eco``,
``own-checks-eco``, ``check-eco-share``, ``check-floorplan-eco`` and ``make handoff``, and
beside them the frozen design's own checks and floorplan checks.

The ECO top then failed its frozen check alone (``frozen.start: there is no file
.../l0c_top/base/6_final.blocked.def``), because the DEF of the frozen top that its table starts
from was written only by a later floorplan check. Commit 0762b03 lets the ECO top's layout step
write it, and the ECO top's sign-off was run again in the same build::

   SIGNOFF PASS l0c_top_eco: 32 passed; not applicable: rebuilt, faults

Last, ``make handoff`` stopped on the ECO top's abstract, which no rule finished from its raw
abstract. Commit 9b6248a (release 1.0, tag ``v1.0``) adds that rule, as the frozen top has it, and
``make handoff-eco`` then built the ECO's views in the same build. The ECO partition's hand-off
constraints give its insertion delay as 1.309, 0.845 and 0.579 ns at the slow, typical and fast
corners, against 1.301, 0.840 and 0.576 ns for the frozen partition.

::

   SIGNOFF PASS l0c_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL l0c_top_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults
   ok    changed instances 592, 3.38% of the partition, under 5%
   ok    VDD drop 0.642% (l0c_quad_eco 0.072% + l0c_top_eco 0.571%), at most 3.0%
   ok    outline of the frozen top kept ((0.0, 0.0, 3146.88, 2097.9))

The frozen design's own checks and floorplan checks, and the ECO design's own checks, ECO share
and floorplan checks all passed, with the figures of ``checks-03``.

An earlier attempt on commit 72335b3 showed a second fault of the build: the partition's
synthesis digest took in the netlist only once it existed, so the top's layout step rebuilt the
whole partition after the partition's sign-off, and the top's LVS found no signed-off run on the
new partition GDS. Commit de98b45 leaves files that the build writes to make's own
prerequisites, and the run above rebuilt nothing twice.
