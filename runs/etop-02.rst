etop-02: the top reassembled with the routed ECO partition
==========================================================

The top's ECO stage of ``etop-01`` was run on the routed ECO partition of ``eco-03`` (its GDS,
abstract and three timing views, and the patched sources), on commit 2a6b06c with the changes
of ``etop-01``, on 4 threads. The frozen partition of that run equals the one rebuilt here byte
for byte. Then the ECO design's hand-off, own checks and floorplan checks, and a whole
``signoff run signoff/l0c_top_eco.toml``, were run.

Top ECO stage
-------------

The new abstract differs from the frozen one only in the antenna areas of its pins. No path
missed and no partition pin broke a limit, so the stage changed no cell, and the final DEF is
the frozen one.

::

  eco: before repair setup_slow 0.252 hold_slow 0.260 setup_fast 2.526 hold_fast 0.075, electrical faults at the partitions 0
  eco: 0 cells added, 0 resized, 0 nets routed again

==========================  ================  ================
Figure, the top's own       Frozen top        ECO top
==========================  ================  ================
Setup, slow                 +0.375 ns         +0.252 ns
Hold, fast                  +0.070 ns         +0.075 ns
Worst setup path            ``link_ready``    ``tdc_data[222]`` to ``u_quad1``
Cells                       17,497            17,497
==========================  ================  ================

The worst path is now a TDC data input into a partition, whose view has the parity check
behind it.

Flat timing and own checks
--------------------------

Timed flat with both levels extracted, the ECO design misses. Three endpoints fail setup at the
slow corner, all of them ``ready_q`` of an input checker behind a TDC data input, and the skew
between registers that exchange data across the partition edge rises from 0.275 to 0.361 ns::

  FAIL  func slow setup: worst -0.086 ns, total -0.116 ns, 3 endpoints
        func slow worst setup: -0.086 ns, tdc_data[222] -> u_quad1/g_board[2].u_input_check.ready_q$_DFF_PN0_/D
        func fast worst hold: 0.063 ns, axil_araddr[9] -> u_axil_regs.core_read_address[7]$_DFFE_PP_/D
  FAIL  func slow: skew 0.361 ns over 722 register pairs across the boundary, at most 0.300
  pair 0.3608 u_quad0/g_board[3].u_input_check.mark_frame[2]$_DFF_PN0_/CLK u_frame_close.mark_number[17]$_DFF_P_/CLK
  insertion clk u_quad0 registers 2970 min 2.4563 mean 3.5787 max 3.7455

The partitions' registers now reach 3.745 ns at the latest, 115 ps later than in the frozen
design, and the widest pair has a partition register at that end. The top's own timing by the
partition's view shows neither miss (+0.252 ns), which is why the stage did not repair.

=====================================  ==================  ==================  =========
Check                                  Frozen              ECO                 Limit
=====================================  ==================  ==================  =========
Flat setup, func slow                  +0.277 ns           -0.086 ns           0
Flat hold, func fast                   +0.063 ns           +0.063 ns           0
Skew across the partition edge, slow   0.275 ns            0.361 ns            0.300 ns
Hand-off constraints, ports differing  0 of 261 and 741    0 of 261 and 741    0
Scan flush                             pass                pass
Four-state reset                       RESET X PASS        RESET X PASS
Utilization, core less keep-out        51.7%               52.3%               52%
Flops outside the scan chains          0                   68 a partition      0
Channels, keep-out, pins, layers       pass                pass
Summed drop                            0.73%               not measured        3.0%
=====================================  ==================  ==================  =========

The 68 flops of each partition that the ECO added (four 16-bit counters and four
``parity_event`` flops) are on no scan chain, so the chains keep their lengths. The drop could
not be summed, because the ECO partition's run measured no power.

Sign-off of the ECO top
-----------------------

The whole run took about 23 minutes::

  PASS  frozen       7 of 7 items passed, 180 s
  PASS  slack        48 of 48 items passed, 502 s
  PASS  lvs          10 of 10 items passed, 1058 s
  PASS  drc          3 of 3 items passed, 1325 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail l0c_quad: build/signoff/l0c_quad_eco/report.json says FAIL
  SIGNOFF FAIL l0c_top_eco (not signed off): 23 passed; failed: bench, coverage, mutants,
  gatesim, power, ir, levels, goals, record; not applicable: rebuilt, faults

Sign-off's setup slack is +0.146 ns (frozen top +0.373 ns) and its hold slack +0.063 ns, both
timed with the partition by its view. Six of the failed checks run the bench, which fails on
the patched RTL as in ``eco-03``, because the bench and the model do not know the parity check
yet. ``goals`` lacks the bench's figures for the same reason, ``levels`` follows the
partition's failed run, and ``record`` wants a first run with ``--record``.

Not done
--------

* The flat setup miss, the skew and the unscanned flops lie in the ECO partition's layout, and
  were not mended here. The top's stage judges the top by the partition's views, which pass.
* The ECO design's power and drop were not measured.
