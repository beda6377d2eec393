eco-03: the parity ECO's sign-off run
=====================================

The ECO was made a third time with the hold padding of ``eco-02``, on the routed partition of
``route-03`` as rebuilt from commit 2a6b06c, on 4 threads. ``make eco-layout gds-eco
views-eco`` took about four minutes, ``make equiv-eco`` proved the routed netlist equal to the
patched RTL (EQUIVALENT, exit 0), and ``signoff run signoff/l0c_quad_eco.toml --record`` was
run whole in 25 minutes. One delay cell went in front of
``g_board[0].u_input_check.parity_event``, and no frozen path was padded.

The verdict, the bench's runs aside::

  PASS  frozen       5 of 5 items passed, 147 s
  PASS  slack        42 of 42 items passed, 202 s
  FAIL  bench        0 of 12 items passed, 238 s
  PASS  equiv        6 of 6 items passed, 270 s
  PASS  lvs          10 of 10 items passed, 628 s
  PASS  rtl          6 of 6 items passed, 702 s
  PASS  drc          3 of 3 items passed, 1490 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF FAIL l0c_quad_eco (not signed off): 24 passed; failed: bench, coverage, mutants,
  gatesim, power, ir; not applicable: rebuilt, levels, faults, record

The six failed checks all run the bench, and every bench run fails on the patched RTL (the
first ones by the watchdog at cycle 60,001), because the bench and the model do not yet know
the parity check. They are unmet, not waived, until the bench and model patches exist. Power
and drop of the ECO partition are therefore not measured. The record check wrote the run's
figures to ``runs/signoff.csv``.

==========================================  ==================  ==================
Figure                                      frozen, signoff-03  ECO, eco-03
==========================================  ==================  ==================
Setup slack, func slow (ns)                 +0.784              +0.586
Hold slack, func fast (ns)                  +0.093              +0.093
Worst setup path                            frozen logic        ``tdc_data[30]``
                                                                to ``ready_q``
Cells added, removed, resized, moved        n/a                 572, 0, 0, 0
Changed share of 17,439 placed cells        n/a                 3.28% (limit 5%)
Nets rerouted                               n/a                 890
Placed cells                                17,439              18,011
Cell area (um2)                             310,059             319,587
Scan chains, flops                          8, 2,893            8, 2,893
==========================================  ==================  ==================

``make check-eco-share`` with this run's report passed (572 changed, 3.28%), and
``make check-scan-flush`` on the ECO layout flushed all eight chains of the partition and of
the top with it (2,893 and 13,996 scan flops). The 68 new registers are not scan cells. The
worst hold path is frozen logic (``slot_head[4][3]`` to ``slot_head[3][3]``), as at
``signoff-03``. Hold at the new register was +0.066 ns before the padding.

The top has not been reassembled with the ECO partition, so flat timing across both levels
with extracted parasitics has not been run on it.
