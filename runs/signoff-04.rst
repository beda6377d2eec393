signoff-04: the top signs off
=============================

``signoff run signoff/l0c_top.toml --record`` was run whole on commit f713cd9, with the routed
top of ``route-03`` and the partition that ``signoff-03`` passed. It took 16 minutes on 12
cores. The verdict::

  PASS  equiv        6 of 6 items passed, 53 s
  PASS  bench        16 of 16 items passed, 91 s
  PASS  slack        48 of 48 items passed, 100 s
  PASS  coverage     3 of 3 items passed, 113 s
  PASS  rtl          6 of 6 items passed, 173 s
  PASS  clocks       16 of 16 items passed, 191 s
  PASS  gatesim      24 of 24 items passed, 213 s
  PASS  ir           2 of 2 items passed, 432 s
  PASS  mutants      2 of 2 items passed, 532 s
  PASS  lvs          11 of 11 items passed, 639 s
  PASS  drc          3 of 3 items passed, 920 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of
          over 10,000 cells
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS l0c_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Two attempts came before it. The first, on e410844, was stopped after its equivalence check
failed::

  FAIL  equiv        5 of 6 items passed, 146 s
          fail macros: 8 of 1208 macro inputs differ from the synthesised netlist:
          u_quad0/scan_in[0], u_quad0/scan_in[1], ...

Scan stitching feeds ``u_quad0``'s scan inputs from the end of the top's own segment, where the
synthesized netlist has the ``scan_in`` ports. With ``scan_en`` held at 0 those pins reach only
the unselected input of the partition's first scan flops, so ``[[inserted]]`` now holds them
alike in both netlists. The chains themselves are checked by the scan flush of the own checks.
Before that, a run of the DRC and layout groups with the kit's extra DRC rules had run for
over an hour on the 6.6 mm2 top without finishing and was stopped. The top is therefore
judged by the main rules, as a release of over 10,000 cells is, while the partition's
``signoff-03`` ran the extra rules too.

================================  ======================================
Figure                            Value
================================  ======================================
Setup slack, func slow (ns)       +0.373
Hold slack, func fast (ns)        +0.063
Setup and hold, shift             +2.668 (slow), +0.063 (fast)
Clock latency, skew (ns)          3.407, 0.324 (top's own registers)
Port skew (ns)                    0.208
Clock slew at typical (ps)        52.7
``reg_clk`` mean arrival (ns)     3.266 against 3.407 for ``clk`` (slow)
Static drop (% of VDD)            0.668, at 97 feed points on VDD
Power, workload (mW)              108.7, of which the partitions 86.0
Cells placed, cell area           17,497, 290,389 um2
Die                               3,146.88 x 2,097.90 um
Coverage, lines and branches      99.3%, 99.3%
Mutants caught, all and control   27 of 30, 19 of 20
DRC markers                       0 (main rules)
================================  ======================================

The partitions are black boxes to DRC and LVS at this level; their own runs passed in
``signoff-03``. Density was not checked. The partitions' power comes from their Liberty views,
so the top's drop is an estimate in that part, and the drops of the two levels add to 0.75%
against the 3% of the specification.
