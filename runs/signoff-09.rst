signoff-09: make signoff of the area-02 layouts from a clean checkout, and the tops' record
===========================================================================================

``make signoff FLOW_THREADS=8`` was started at 09:38 UTC on a fresh clone of commit 0b14359,
with an empty build folder and an empty ``HOME``. It rebuilt both designs from synthesis to GDS
and signed off all four levels. The layouts and every figure equal those of ``area-02``,
``signoff-08`` and ``checks-04``, so the flow rebuilds them exactly from the committed files
(commit 0b14359 only wrote the fanout limit's reason into the four mode files).

::

   SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF FAIL l0c_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS l0c_quad_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL l0c_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

Both tops failed only the record check, since ``runs/signoff.csv`` still held release 1.0's
figures for them::

   fail cell_area_um2: 2.7958e+05, recorded as 2.8594e+05 (within 5.72e+03)
   fail setup_slack_ns: 0.38747, recorded as 0.59781 (within 0.15)

Every other check of both tops passed: DRC with the kit's main rules (the extra rules are left
out of a design of over 10,000 cells unless asked for), LVS, antennas, timing in both modes at
all three corners, power, static drop, the bench, coverage and mutants. The top's worst setup
path is inside the framer (``u_framer.out_data[63]`` to ``out_data[22]``, +0.387 ns); the worst
hold path is the partition's SRAM data input, as in the partition's own run.

The tops' figures were then written by ``signoff run signoff/NAME.toml --only
size,placement,routing,power,slack,constrained,exceptions --record`` in the same build, one
level at a time (commit 7c82077)::

   l0c_top      synth_cells=12487 cell_area_um2=2.7958e+05 power_mw=106.15 setup_slack_ns=0.38747 hold_slack_ns=0.10328
   l0c_top_eco  synth_cells=12487 cell_area_um2=2.7958e+05 power_mw=108.8  setup_slack_ns=0.32094 hold_slack_ns=0.10328

The ECO top's layout equals the frozen top's: its scripted ECO stage found nothing to repair
against the ECO partition's views. Its setup slack is lower because the ECO partition's view
has the parity tree behind the TDC inputs.

Own checks in the same run, all passed:

==================================  ====================================  ====================================
Check                               Frozen design                         ECO design
==================================  ====================================  ====================================
Flat setup, func slow               +0.388 ns                             +0.378 ns
Flat hold, func fast                +0.059 ns                             +0.066 ns
Flat setup and hold, shift          +2.667 ns, +0.082 ns                  +2.667 ns, +0.074 ns
Skew across the edge, slow, fast    144 ps, 112 ps                        143 ps, 113 ps
Scan flush                          8 chains, 13,996 scan flops           8 chains, 14,268 scan flops
Utilization                         51.1%                                 outline of the frozen top kept
Summed static drop, VDD and VSS     0.614%, 0.724%                        0.634%, 0.747%
ECO changed instances               n/a                                   713, 4.32%
Channels, keep-out, pins, layers    pass                                  pass
Hand-off views                      741 and 261 ports, 0 differ           the same
==================================  ====================================  ====================================

The summed drop is the partition's run plus the top's (``l0c_quad`` 0.063% and ``l0c_top``
0.551% on VDD). Release 1.0 summed 0.63% on VDD and 0.75% on VSS.
