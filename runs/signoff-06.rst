signoff-06: whole sign-off of the frozen layouts of route-04
============================================================

Both levels were signed off with ``signoff run signoff/NAME.toml --record``, partition first,
from a checkout of commit bfd049e whose build held the layouts of ``route-04`` (the trees of
``clock-01``, the views, antenna and keep-out changes of ``edge-01`` to ``edge-03``, and the
top's corner parasitics). The runs wrote the new figures into ``runs/signoff.csv``.

::

   SIGNOFF PASS l0c_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS l0c_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        8 of 8 items passed, 0 s
   PASS  drc          3 of 3 items passed, 984 s
           note: density was not checked

The top's goals now include the outline fixed at RTL freeze (die 3,146.88 x 2,097.90 um,
6,601,840 um2). The partition's DRC ran the kit's main and extra rules, the top's the main
rules, as at a release. The extra rules on the top were run on the same GDS in a separate
``--only drc`` run (``drcx-01``).

=================================  =====================  =====================
Figure                             signoff-03 and -04     signoff-06
=================================  =====================  =====================
Partition setup, slow              +0.784 ns              +1.293 ns
Partition hold, fast               +0.093 ns              +0.062 ns
Top setup, slow                    +0.373 ns              +0.598 ns
Top hold, fast                     +0.063 ns              +0.062 ns
Top clock latency, skew            not recorded           2.096 ns, 0.106 ns
Partition clock latency, skew      not recorded           1.301 ns, 0.122 ns
Partition cell area                310,059 um2            313,104 um2
Top cell area                      290,389 um2            285,942 um2
Power, partition and top           not recorded           20.5 mW each, 106.9 mW
Static drop, partition and top     0.08%, 0.67%           0.09%, 0.66%
Mutants, partition (own bench)     28 of 30               28 of 30 (30 with the
                                                          partition bench)
Mutants, top                       27 of 30               28 of 30
=================================  =====================  =====================

The partition's hold slack fell by 31 ps with its new tree and is the smallest margin of the
frozen design. Nothing was waived.
