eco-01: first parity ECO on the routed partition
================================================

The ECO script (``make eco-layout``, then ``make gds-eco``) was run on the routed partition of
``route-03`` as rebuilt from commit 2a6b06c, on 4 threads, with ``eco/rtl.patch`` applied to a
copy of the sources. Before any layout the edited netlist alone was proved equal to the patched
RTL (``make eco-netlist``, then ``make equiv-eco`` with ``ECO_NETLIST`` set to it). The script
then placed, routed and repaired the edit in about three minutes, and
``signoff run signoff/l0c_quad_eco.toml`` was run whole on the result.

Two faults came out of the run. The frozen placement failed, because the detailed router moved
two unlocked cells beside new pins::

  FAIL  frozen       4 of 5 items passed, 334 s
          fail placement: 2 changes: _13654_ (was 516.48 1345.68 MX, is 516.0 1345.68 MX),
          rebuffer3269 (was 515.52 1304.1 R0, is 513.6 1304.1 R0)

The cells had been unlocked again after the placement step. The script now keeps every frozen
cell locked from the first placement to the end, and compares each frozen cell's place,
orientation and size with its start before it writes the database.

Setup slack fell from +0.784 to +0.470 ns on a PARITY path. Each new gate was placed between
its inputs, so the gates that take the clear, whose register stands about 400 um west of the
counters, and the step, which takes ``parity_event`` from the south edge, were pulled far away
from their own registers::

  3  149.9962  0.9423  0.9576  3.5884 ^ u_csr.parity_count[0][3]$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
  1  192.6070  0.6358  0.8570  5.3492 ^ parity_count0_saturated/X (sg13g2_and4_2)
  1  169.0986  2.1988  1.6723  8.0949 ^ parity_count0_keep8/Y (sg13g2_xnor2_1)
                                        0.4705   slack (MET)

The step gate is now placed at the middle of its counter, and each bit's last two gates and the
read path's gates at the register that they feed.

========================================  ==================  ==================
Figure                                    frozen, signoff-03  ECO, eco-01
========================================  ==================  ==================
Setup slack, func slow (ns)               +0.784              +0.470
Hold slack, func fast (ns)                +0.093              +0.067
Cells added, moved                        n/a                 605, 2
Placed cells                              17,439              18,044
Cell area (um2)                           310,059             319,924
========================================  ==================  ==================

DRC, LVS, equivalence, the RTL check, slack, routing and antennas passed. The bench, coverage,
mutants, gate-level simulation, power and drop failed, since every run of the unchanged bench
fails on the patched RTL, because the bench and model patches for the parity check do not
exist yet.
The record check failed for want of a row for ``l0c_quad_eco``.
