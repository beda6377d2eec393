signoff-02: first whole sign-off run of the partition
=====================================================

``signoff run signoff/l0c_quad.toml`` was run once, whole, on commit 2b3a0bd with the routed
partition of ``route-01`` (F = 12). It took 18 minutes on 6 cores, most of it in DRC. The
verdict was FAIL: 23 checks passed, and bench, coverage, mutants, gatesim, drc and record
failed::

  PASS  equiv        6 of 6 items passed, 26 s
  PASS  crossings    2 of 2 items passed, 158 s
  PASS  routing      6 of 6 items passed, 221 s
  PASS  slack        42 of 42 items passed, 331 s
  PASS  lvs          10 of 10 items passed, 357 s
  FAIL  bench        12 of 15 items passed, 359 s
  PASS  rtl          6 of 6 items passed, 400 s
  FAIL  gatesim      0 of 24 items passed, 400 s
  PASS  ir           2 of 2 items passed, 452 s
  FAIL  drc          3 of 4 items passed, 1102 s
          fail rule/NW.b1: 76 of '5.1.NW.b1 : Min. PWell width between NWell regions
          (different net) is 1.8 um' at (28.96, 1246.83) in l0c_quad ...
  SIGNOFF FAIL l0c_quad (not signed off): 23 passed; failed: bench, coverage, mutants,
  gatesim, drc, record

Main figures: setup slack +1.047 ns (slow), hold slack +0.070 ns (fast), 21.06 mW on the
sustained workload, 312,520 um2 of cells, 14,006 synthesized cells.

Causes
------

Bench, coverage and mutants failed on three runs whose expectations were still those of
F = 8 and of the old STATUS rule (``tb/pending`` at that commit). Gate-level simulation failed
every run at cycle 2 (``ERROR model cycle 2: read response without a request``): from a random
start the register domain's flops hold random values until the sampled reset has passed its
three synchronizer stages, and the bench judged the AXI4-Lite outputs before then. Both are
bench faults, mended in the bench.

All 76 DRC markers lie between x = 28.08 and 29.84 um, on the west side of each of the four
SRAMs and along their full height. The macro halo of 1 um let cells stand closer to the SRAM's
NWell than the 1.8 um of rule NW.b1. The halo is widened in ``route-03``.

``record`` fails until a clean run is recorded with ``--record``.
