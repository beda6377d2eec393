eco-04: the parity ECO on the frozen layouts of route-04, with its registers on the chains
==========================================================================================

The ECO was made again with ``make eco gds-top-eco views-top-eco`` on 8 threads, on the frozen
partition and top of ``route-04`` (commit a756ece), and both ECO levels were signed off whole
with ``--record`` from a checkout of commit 01aa2b3 with that build.

Registers on the scan chains
----------------------------

In ``eco-03`` the 68 registers that the ECO adds to each partition were plain flops on no chain,
and the floorplan check of the ECO design failed on them ("no flop without scan outside the
reset path (68)"). They are now ``sdfrbpq_1`` scan flops. Each takes the scan input of the
frozen register beside which it is placed, and that register takes the new one's output, so the
new register joins the chain just ahead of its neighbour. The parity event of each board stands
beside its ``ready_q`` register and each PARITY bit beside the LATE bit of the same board and
weight. The added cells are the same in number, and equivalence with ``scan_en`` held at 0 is
unchanged. Chain 7 of the partition grew most, from 359 to 414 flops, because the LATE counters
lie mostly on it.

::

   ok    scan chain 7 runs from scan_in to scan_out through 414 flops
   ok    every scan flop is on a chain (2961 of 2961)
   ok    the chains hold all 14268 scan flops

The ECO design's outline
------------------------

The utilization check of the ECO design failed at 52.5% of the core less the keep-out, against
the 52% from which the outline was fixed at RTL freeze. The late change asks for the outline to
be kept, so the ECO's added cells can only raise the figure. The ECO design's floorplan and
utilization checks now compare its die with the frozen top's and report the utilization, and
the check is seen to fail on a top whose outline differs (``utilization-eco-fails``).

Sign-off
--------

::

   PASS  frozen       5 of 5 items passed, 95 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS l0c_quad_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top's ECO stage found nothing to repair with the new partition views and changed no cell::

   eco: before repair setup_slow 0.204 hold_slow 0.278 setup_fast 2.645 hold_fast 0.085, electrical faults at the partitions 0
   eco: 0 cells added, 0 resized, 0 nets routed again
   SIGNOFF PASS l0c_top_eco: 31 passed; not applicable: rebuilt, faults, record

The top's own figures with the ECO partition are setup +0.208 ns at the slow corner (from
+0.598 ns with the frozen partition, the worst path now entering a partition's parity tree),
hold +0.062 ns, 109.2 mW and a drop of 0.68%, and its frozen table found no change at all
(0 cells added, removed, resized or moved, 0 nets routed again).

==================================  ==================  ==================
Figure                              eco-03              eco-04
==================================  ==================  ==================
Frozen partition                    route-03            route-04
Cells added, removed, resized,      572, 0, 0, 0        592, 0, 0, 0
moved
Share of the frozen partition       3.28% of 17,439     3.38% of 17,518
Nets routed again                   890                 960
Setup, slow                         +0.586 ns           +0.837 ns
Hold, fast                          +0.093 ns           +0.051 ns
ECO registers on a chain            0 of 68             68 of 68
Bench, coverage, mutants            failed (no patch)   pass: 100% lines and
                                                        branches, 28 of 30
                                                        and 19 of 20
Power, drop                         not measured        21.1 mW, 0.09%
==================================  ==================  ==================

The ECO partition's hold slack of +0.051 ns at the fast corner is the smallest margin of either
design. It is on a frozen input path, from ``close_frame[2]`` to its port register, whose budget
counts from the mean clock arrival at the registers, which the ECO's new registers and leaf
buffers moved by a few picoseconds. The ECO pads no frozen path.
