signoff-05: make signoff from a clean checkout
==============================================

``make signoff`` was run in a fresh clone of commit 823cd82 with an empty build folder. It
synthesized both levels, took each through the layout flow to GDS, ran ``signoff run`` on the
partition and then on the top, and then ``make own-checks``. It took 41 minutes.

::

  SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults
  == check-flat-timing      0 faults
  == check-clock-skew       0 faults
  == check-scan-flush       0 faults
  == check-reset-x          exit 0, RESET X PASS
  == check-utilization      0 faults
  == check-channels         0 faults
  == check-keepout          0 faults
  == check-pins             0 faults
  == check-partition-layers 0 faults
  == check-ir-share         0 faults

The ``record`` check, which failed before ``signoff-03`` for want of a recorded row, passed at
both levels: every main figure of the rebuilt design lies within 2% of ``runs/signoff.csv``.
The figures came out equal to those of ``signoff-03`` and ``signoff-04`` (partition setup
+0.784 ns, hold +0.093 ns; top setup +0.373 ns, hold +0.063 ns; 999 primitives per 1,000
cycles; 18 cycles of latency), so the committed files rebuild the signed-off design. As in
``signoff-04``, the top's DRC ran the kit's main rules only.
