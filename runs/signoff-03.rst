signoff-03: the partition signs off
===================================

``signoff run signoff/l0c_quad.toml --record`` was run whole on commit d1eb537, with the routed
partition of ``route-03`` (F = 12, rows 2.1 um clear of the SRAMs). It took 17 minutes on 8
cores, DRC being the longest check at 1,029 s. The verdict::

  PASS  equiv        6 of 6 items passed, 100 s
  PASS  slack        42 of 42 items passed, 169 s
  PASS  bench        15 of 15 items passed, 222 s
  PASS  lvs          10 of 10 items passed, 246 s
  PASS  coverage     3 of 3 items passed, 265 s
  PASS  rtl          6 of 6 items passed, 307 s
  PASS  clocks       10 of 10 items passed, 342 s
  PASS  ir           2 of 2 items passed, 360 s
  PASS  gatesim      24 of 24 items passed, 548 s
  PASS  mutants      2 of 2 items passed, 686 s
  PASS  drc          3 of 3 items passed, 1029 s
  SIGNOFF PASS l0c_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Against ``signoff-02`` the two changes were the bench's start-up (gate-level simulation from
random starts) and the row margin beside the SRAMs (NW.b1).

====================================  ===============  ===============
Figure                                signoff-02       signoff-03
====================================  ===============  ===============
Verdict                               FAIL (6 checks)  PASS
DRC markers                           76 (NW.b1)       0
Gate-level runs passing               0 of 24          24 of 24
Setup slack, func slow (ns)           +1.047           +0.784
Hold slack, func fast (ns)            +0.070           +0.093
Clock latency, skew (ns)              2.189, 0.103     2.271, 0.107
Port skew (ns)                        0.038            0.056
Clock slew at typical (ps)            52.2             59.0
Static drop (% of VDD)                0.06             0.08
Power, workload (mW)                  21.06            20.74
Cell area (um2)                       312,520          310,059
Coverage, lines and branches          not run          100%, 100%
Mutants caught, all and control       not run          28 of 30, 19 of 20
====================================  ===============  ===============

The figures were written to ``runs/signoff.csv``. DRC ran the kit's main and extra rules;
density was not checked, and the SRAM macros are black boxes to both decks. Glitch power is
left out of the power figure, whose activity comes from the sustained workload without cell
delays.
